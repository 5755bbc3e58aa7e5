# ============================================================================
# ref_compare_build.sh
# Netlist benches of the IHP and sky130 netlists
# ============================================================================

# Sourced by ref_compare.sh and ref_bench.sh, which set work and define fail.

mkdir -p "$work" build/own/cells

# ============================================================================
# Cell and macro models
# ============================================================================

# Both kits' cells are written from their Liberty functions, and the clock
# gates, which Yosys leaves out, come from scan_shift_cells.v. The IHP
# Verilog models read their pins through the delayed nets of their specify
# blocks, which Verilator leaves undriven. The sky130 functional models build
# their flops from sequential primitives, whose outputs Verilator updates at
# once, so that a flop can take its neighbour's new value on the same edge.
ihp_lib=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
sky130_lib=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
if [ ! build/own/cells/ihp_cells.v -nt "$ihp_lib" ]; then
  yosys -q -p "read_liberty -ignore_miss_func $ihp_lib; write_verilog -noattr build/own/cells/ihp_cells.v" \
    > "$work/cells.log" 2>&1 || fail "Yosys could not read the IHP Liberty"
fi
if [ ! build/own/cells/sky130_cells.v -nt "$sky130_lib" ]; then
  yosys -q -p "read_liberty -ignore_miss_func $sky130_lib; write_verilog -noattr build/own/cells/sky130_cells.v" \
    > "$work/cells.log" 2>&1 || fail "Yosys could not read the sky130 Liberty"
fi
ihp_srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
ihp_models=(build/own/cells/ihp_cells.v scripts/scan_shift_cells.v
            "$ihp_srams/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$ihp_srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v")

# The OpenRAM model prints every access and drives its output unknown after
# each rising edge. The run-time copy is silent and fills those unknowns with
# zeros, or with ones under +x_ones, so that a two-state simulator can show
# whether they ever reach the packets.
sky130_sram=build/own/cells/sky130_sram.v
openram=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
if [ ! "$sky130_sram" -nt "$openram" ] || [ ! "$sky130_sram" -nt scripts/ref_compare_build.sh ]; then
  sed -e 's/parameter VERBOSE = 1 ;/parameter VERBOSE = 0 ;/' \
    -e "s/= 32'bx;/= {32{x_fill}};/" \
    -e 's/^  reg  csb0_reg;/  bit x_fill = $test$plusargs("x_ones");\n  reg  csb0_reg;/' \
    "$openram" > "$sky130_sram"
fi
[ "$(grep -c 'x_fill' "$sky130_sram")" -eq 3 ] || fail "the sky130 SRAM model no longer has the expected form"
sky130_models=(build/own/cells/sky130_cells.v scripts/scan_shift_cells.v "$sky130_sram")

# ============================================================================
# Builds
# ============================================================================

# The bench is built under ref_compare_tb, which adds the packet word log, so
# that one build serves every run and the comparison. A build is kept while
# it is newer than every file that it was made from, and a failed build is
# removed so that no later call takes it as current.
verilate() {
  local name=$1
  shift
  local program=$work/$name/Vref_compare_tb
  local stale=0
  for source in scripts/ref_compare_tb.sv tb/bdet_tb.sv scripts/ref_compare_build.sh "$@"; do
    [ "$program" -nt "$source" ] || stale=1
  done
  [ $stale -eq 1 ] || return 0
  local start=$SECONDS
  timeout 3600 verilator --binary --timing -j 2 --top-module ref_compare_tb --timescale 1ns/1ps \
    --x-initial unique -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL --Mdir "$work/$name" \
    -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0" \
    scripts/ref_compare_tb.sv tb/bdet_tb.sv "$@" \
    > "$work/$name.build.log" 2>&1
  if [ $? -ne 0 ] || [ ! -x "$program" ]; then
    rm -f "$program"
    fail "Verilator could not build the $name netlist, see $work/$name.build.log"
  fi
  echo "built the $name netlist bench in $((SECONDS - start)) s"
}
