# ============================================================================
# views.tcl
# Hand-off views: LEF, Liberty, netlist, SPEF and SDC
# ============================================================================

source flow/common.tcl
set ::clock_tree_built 1

set views_dir $build_dir/views
set source_db [expr {[info exists ::env(VIEW_SOURCE)] ? $::env(VIEW_SOURCE) : "9_eco"}]
set corner    [expr {[info exists ::env(VIEW_CORNER)] ? $::env(VIEW_CORNER) : ""}]
file mkdir $views_dir

# Capacitance scale of each corner against the kit's extraction rules, which
# are nominal. These are the factors that sign-off applies.
set capacitance_scale {slow 1.12 fast 0.88}

set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

if {$corner eq ""} {

  # ==========================================================================
  # Abstract, netlist and constraints
  # ==========================================================================

  open_stage $source_db.odb

  write_abstract_lef -bloat_occupied_layers $views_dir/bdet.lef
  write_verilog -remove_cells $fill_cells $views_dir/bdet.v
  write_sdc -no_timestamp $views_dir/bdet.sdc

  # ==========================================================================
  # Parasitics
  # ==========================================================================

  # The flow's set_layer_rc values are stored in the database. Extraction
  # takes the via resistance that the technology LEF states instead.
  set lef_text [regsub -all -line {#.*$} [read [open $platform_dir/lef/sg13g2_tech.lef]] ""]
  foreach name {Via1 Via2 Via3 Via4 TopVia1 TopVia2} {
    if {[regexp "LAYER $name\\s.*?RESISTANCE (\[0-9.eE+-\]+) ;" $lef_text -> ohms]} {
      [[ord::get_db_tech] findLayer $name] setResistance $ohms
    }
  }

  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
  write_spef $views_dir/bdet_nominal.spef

  set nominal [read [open $views_dir/bdet_nominal.spef]]
  dict for {name scale} $capacitance_scale {
    set channel [open $views_dir/bdet_$name.spef w]
    puts -nonewline $channel [regsub {\*C_UNIT 1 PF} $nominal "*C_UNIT $scale PF"]
    close $channel
  }
  file delete $views_dir/bdet_nominal.spef

} else {

  # ==========================================================================
  # Liberty of one corner
  # ==========================================================================

  set libraries {
    slow {sg13g2_stdcell_slow_1p08V_125C RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C}
    fast {sg13g2_stdcell_fast_1p32V_m40C RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C}
  }
  lassign [dict get $libraries $corner] cell_library sram_library

  set_thread_count [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4}]
  read_liberty $platform_dir/lib/$cell_library.lib
  read_liberty $sram_dir/lib/$sram_library.lib
  read_db $build_dir/$source_db.odb

  # write_timing_model counts the clock port's driving cell into every arc,
  # which would hide hold at the top. The model is written from a copy of
  # the SDC without set_driving_cell.
  set sdc_text [read [open flow/bdet.sdc]]
  set channel [open $views_dir/bdet_model.sdc w]
  puts $channel [regsub -all -line {^\s*set_driving_cell\s.*$} $sdc_text ""]
  close $channel

  # The SPEF is read again after the SDC, whose set_load is otherwise timed
  # without the extracted load.
  read_spef $views_dir/bdet_$corner.spef
  read_sdc $views_dir/bdet_model.sdc
  read_spef $views_dir/bdet_$corner.spef

  write_timing_model -library_name bdet_$corner -cell_name bdet \
    $views_dir/bdet_$corner.lib
}
