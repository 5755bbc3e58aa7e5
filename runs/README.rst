=========
bdet runs
=========

1 Table of runs
===============

Every run of the flow that decided something is listed in the following
table, failed ones too. Slack figures are at the slow corner with 5% OCV and
0.25 ns setup uncertainty, and the area is the standard-cell area at the
floorplan, macros aside. "draft" marks a script state between commits. A
run's record, where it has one, is the .rst file of the same name in this
folder. signoff.csv is generated: the sign-off command writes it with
``signoff run signoff/bdet.toml --record``, here from run so-28.

=========  =======  ============  =================  ========  ========  =========  ========  =======  ==========  ===============
Run        Commit   Stage         LANES, cells       WNS (ns)  TNS (ns)  Hold (ns)  Overflow  DRC      Area (um2)  Record
=========  =======  ============  =================  ========  ========  =========  ========  =======  ==========  ===============
synth      a89529a  synthesis     8, 88,912 logic    n/a       n/a       n/a        n/a       n/a      1,336,790   synth_lanes.rst
synth      a89529a  synthesis     12, 104,574 logic  n/a       n/a       n/a        n/a       n/a      1,567,000   synth_lanes.rst
place-1    7c42857  placement     8                  -18.19    -16,711   -0.45      n/a       n/a      1,336,790   place.rst
place-2    1d71438  placement     8                  -4.74     -2,303    -0.47      n/a       n/a      1,336,790   place.rst
place-3    07d6d9e  placement     8, 90,524 logic    -3.90     -649      -0.50      n/a       n/a      1,347,789   place.rst
place-4    ddf20db  placement     8                  -7.17     -911      -0.40      n/a       n/a      1,347,789   place.rst
place-5    8d99bc9  placement     8                  -1.20     -14.9     -0.55      n/a       n/a      1,347,789   place.rst
place-6    8144df1  placement     8                  -1.66     -21.6     -0.52      n/a       n/a      1,347,789   place.rst
cts-1      6e739d0  clock tree    8, 90,524 logic    -15.74    -20,194   0.03       n/a       n/a      1,347,789   cts.rst
cts-2      b498371  clock tree    8, 90,524 logic    -15.76    -21,009   -0.42      n/a       n/a      1,347,789   cts.rst
cts-3      b498371  clock tree    8, 92,605 logic    -2.31     -13.2     -0.03      n/a       n/a      1,361,230   cts.rst
eco-1      08f67a5  ECO route     27,474 scratch     -0.78     n/a       0.03       n/a       141,053  n/a         eco.rst
route-1    b498371  global route  8, 92,605 logic    n/a       n/a       n/a        left      n/a      1,361,230   route.rst
route-2    454b995  global route  8, 92,605 logic    n/a       n/a       n/a        0         n/a      1,361,230   route.rst
route-3    454b995  global route  8, 92,605 logic    -1.80     -124.8    -0.45      0         n/a      1,361,230   route.rst
cts-4      a19a85d  clock tree    8, 92,864 logic    -0.36     -0.77     -0.04      n/a       n/a      1,362,502   cts.rst
route-4    c8001d9  global route  8, 92,605 logic    -1.80     -124.8    -0.45      0         n/a      1,361,230   route.rst
cts-5      draft    clock tree    8, 92,864 logic    -0.52     -1.18     0.02       n/a       n/a      1,362,502   cts.rst
cts-6      draft    clock tree    8, 92,864 logic    -0.34     -0.67     0.02       n/a       n/a      1,362,502   cts.rst
cts-7      be59a9b  clock tree    8, 92,864 logic    -0.34     -0.67     0.02       n/a       n/a      1,362,502   cts.rst
place-7    90a41df  placement     8, 92,272 logic    -0.28     -0.36     n/a        n/a       n/a      1,360,056   place.rst
cts-7b     be59a9b  clock tree    8, 92,272 logic    -0.09     -0.09     0.03       n/a       n/a      1,360,056   place.rst
place-8    a48827a  placement     8, 92,272 logic    -0.55     -1.61     n/a        n/a       n/a      1,360,056   place.rst
cts-8      a48827a  clock tree    8, 92,272 logic    -0.64     -2.03     0.01       n/a       n/a      1,360,056   place.rst
route-5    df5f3ba  global route  8, 92,864 logic    n/a       n/a       n/a        left      n/a      1,362,502   route.rst
route-6    62e861c  global route  8, 92,272 logic    -6.48     -695.7    -2.01      13,731    n/a      1,360,056   route.rst
route-7    draft    detail route  8, 92,272 logic    n/a       n/a       n/a        24,495    52,874   1,360,056   route.rst
fp-1       48801d3  global route  8, 92,272 logic    n/a       n/a       n/a        43        n/a      1,360,056   route.rst
route-8    f05c042  global route  8, 92,272 logic    -8.25     -118.4    -0.47      1,102     n/a      1,360,056   route.rst
route-9    d726d4c  global route  8, 92,272 logic    n/a       n/a       n/a        6,265     n/a      1,360,056   route.rst
route-10   cfb73df  trial route   8, 92,272 logic    n/a       n/a       n/a        653       n/a      1,360,056   route.rst
route-11   3d975ce  detail route  8, 92,272 logic    -3.02     -194.7    -2.11      1,670     16,866   1,360,056   route.rst
route-11b  3494a7c  detail route  8, 92,272 logic    -5.43     -506.4    -1.23      1,670     1,178    1,360,056   route.rst
gr-12      17c6e65  trial route   8, 92,272 logic    n/a       n/a       n/a        3,039     n/a      1,360,056   route.rst
cts-9      8cb50eb  clock tree    8, 92,272 logic    -0.95     -9.69     -0.06      0         n/a      1,360,056   route.rst
route-12   8abc19e  detail route  8, 92,272 logic    -1.17     -24.2     -0.16      0         0        1,360,056   route.rst
so-12a     8abc19e  sign-off      8, 92,272 logic    -2.73     -265.9    -0.13      0         0        1,360,056   route.rst
eco-2      8abc19e  ECO route     8, 92,272 logic    -0.05     n/a       0.03       n/a       stopped  1,360,056   route.rst
eco-3      ac055c5  ECO route     8, 92,272 logic    n/a       n/a       n/a        0         stopped  1,360,056   route.rst
eco-4      0df304f  ECO route     8, 92,272 logic    -2.17     -180.1    -0.08      0         0        1,360,056   route.rst
so-12b     0df304f  sign-off      8, 92,272 logic    -2.17     -180.1    -0.07      0         0        1,360,056   route.rst
eco-5      f962535  ECO route     8, 92,272 logic    n/a       n/a       n/a        n/a       stopped  1,360,056   route.rst
eco-6      558e3a1  ECO route     8, 92,272 logic    n/a       n/a       n/a        n/a       stopped  1,360,056   route.rst
eco-7      706a4d1  ECO route     8, 92,272 logic    n/a       n/a       n/a        n/a       stopped  1,360,056   route.rst
eco-8      586902e  ECO route     8, 92,272 logic    n/a       n/a       n/a        n/a       stopped  1,360,056   route.rst
eco-9      805588d  ECO route     8, 92,272 logic    -1.02     -67.3     -0.09      0         0        1,360,056   route.rst
so-12c     805588d  sign-off      8, 92,272 logic    -1.02     -67.3     -0.09      0         0        1,360,056   route.rst
eco-10     3d9571c  ECO round 2   8, 92,272 logic    -0.54     -9.3      -0.00      0         0        1,360,056   route.rst
eco-11     677acf2  ECO round 3   8, 92,272 logic    n/a       n/a       n/a        n/a       stopped  1,360,056   route.rst
eco-12     5494cce  ECO round 3   8, 92,272 logic    -0.56     -10.6     0.04       0         0        1,360,056   route.rst
eco-13     1bf3256  ECO round 1   8, 92,272 logic    -0.53     -14.9     0.02       0         0        1,360,056   route.rst
clean-1    fe66436  make signoff  8, 92,272 logic    -1.32     -111.5    -0.05      0         0        1,360,056   route.rst
so-13      fe66436  sign-off      8, 92,272 logic    -1.32     -111.5    -0.05      0         0        1,360,056   route.rst
eco-14     83943c0  ECO round 2   8, 92,272 logic    n/a       n/a       n/a        0         stopped  1,360,056   route.rst
place-9    83943c0  placement     8                  n/a       n/a       n/a        n/a       n/a      n/a         route.rst
eco-15a    draft    ECO round 2   8, 92,272 logic    -0.47     -4.1      0.06       0         0        1,360,056   route.rst
eco-15b    draft    ECO round 2   8, 92,272 logic    n/a       n/a       n/a        0         stopped  1,360,056   route.rst
diode-1    draft    trial         8, 92,272 logic    n/a       n/a       n/a        n/a       n/a      1,360,056   route.rst
strict-1   draft    antenna deck  8, 92,272 logic    n/a       n/a       n/a        n/a       7 nets   1,360,056   route.rst
eco-16     draft    ECO round 3   8, 92,272 logic    -0.05     -0.4      0.03       0         0        1,360,056   route.rst
clean-2    768019b  make signoff  8, 90,147 logic    -0.71     -4.9      -0.03      0         0        1,357,690   route.rst
so-14      768019b  sign-off      8, 90,147 logic    -0.71     -4.9      -0.03      0         0        1,357,690   route.rst
eco-17     ad13fb4  ECO round 4   8, 90,147 logic    -0.96     -1.3      -0.19      0         0        1,357,690   route.rst
eco-18     draft    ECO round 3   8, 90,147 logic    n/a       n/a       n/a        n/a       stopped  1,357,690   route.rst
corr-1     draft    correlation   8, 90,147 logic    -3.79     -347.7    -0.14      n/a       n/a      1,357,690   correlation.rst
corr-2     draft    correlation   8, 90,147 logic    -4.51     -1,346    -0.21      n/a       n/a      1,357,690   correlation.rst
corr-3     f756294  correlation   8, 90,147 logic    -3.99     -706.1    -0.20      n/a       n/a      1,357,690   correlation.rst
tests-1    draft    sky130 bench  8, 103,828 sky130  n/a       n/a       n/a        n/a       n/a      n/a         function.rst
tests-2    8f54825  sky130 bench  8, 103,828 sky130  n/a       n/a       n/a        n/a       n/a      n/a         function.rst
tests-3    2c0f8a7  clock gates   8, RTL             n/a       n/a       n/a        n/a       n/a      n/a         function.rst
tests-4    2c0f8a7  clock gates   8, RTL mutant 6    n/a       n/a       n/a        n/a       n/a      n/a         function.rst
tests-5    8f54825  ref compare   8, 103,828 sky130  n/a       n/a       n/a        n/a       n/a      n/a         function.rst
tests-6    2c0f8a7  sign-off      8, RTL             n/a       n/a       n/a        n/a       n/a      n/a         function.rst
tests-7    2c0f8a7  sky130 bench  8, one gate off    n/a       n/a       n/a        n/a       n/a      n/a         function.rst
tests-8    440ccae  sky130 bench  8, 103,828 sky130  n/a       n/a       n/a        n/a       n/a      n/a         function.rst
tests-9    faaf70e  sky130 bench  8, 103,828 sky130  n/a       n/a       n/a        n/a       n/a      n/a         function.rst
handoff-1  6dbc1f4  hand-off      8, 90,147 logic    -0.71     -4.9      -0.03      n/a       n/a      1,357,690   handoff.rst
rtl-3      draft    clock tree    8                  -0.61     -2.08     0.02       n/a       n/a      1,362,411   rtl.rst
rtl-4      4de7efb  clock tree    8, 92,000 logic    -0.03     -0.08     0.01       n/a       n/a      1,370,262   rtl.rst
rtl-5      draft    clock tree    8                  -0.65     -2.07     -0.15      n/a       n/a      1,361,584   rtl.rst
rtl-6      674aa30  clock tree    8, 91,966 logic    -0.10     -0.24     0.02       n/a       n/a      1,369,965   rtl.rst
cts-10     draft    clock tree    8, 90,147 logic    -0.99     -3.9      -0.14      n/a       n/a      1,357,690   cts.rst
cts-11     draft    clock tree    8, 90,147 logic    n/a       n/a       n/a        n/a       stopped  1,357,690   cts.rst
cts-12     draft    clock tree    8, 90,147 logic    -1.34     -12.3     0.01       n/a       n/a      1,357,690   cts.rst
cts-12g    draft    global route  8, 90,147 logic    -1.20     -8.9      -0.09      0         n/a      1,357,690   route.rst
gp-1       draft    placement     8, 90,147 logic    n/a       n/a       n/a        n/a       n/a      1,357,690   route.rst
grt-1      5487442  route         8, 90,147 logic    -1.41     -10.7     -0.02      0         0        1,357,690   route.rst
cts-13     54a0075  clock tree    8, 90,147 logic    -1.35     -13.9     -0.01      n/a       n/a      1,357,690   cts.rst
eco-19     draft    ECO round 4   8, 90,147 logic    n/a       n/a       n/a        0         stopped  1,357,690   route.rst
eco-20     ec6d67b  ECO round 4   8, 90,147 logic    -0.34     -3.7      -0.03      0         0        1,357,690   route.rst
eco-21     dc9751f  ECO round 5   8, 90,147 logic    n/a       n/a       n/a        0         stopped  1,357,690   route.rst
clean-4    10abf13  make signoff  8, 91,966 logic    -0.96     -7.6      -0.17      0         0        n/a         route.rst
eco-22     8a0c9cc  ECO round 1   8, 91,966 logic    n/a       n/a       n/a        0         stopped  n/a         route.rst
so-15p     10abf13  sign-off      3, 91,966 logic    -0.96     -7.6      -0.17      0         0        n/a         route.rst
so-15      d572dcc  sign-off      8, 91,966 logic    -0.96     -7.6      -0.17      0         0        n/a         route.rst
integ-2    d572dcc  integration   8, 91,966 logic    n/a       n/a       n/a        n/a       n/a      n/a         route.rst
clean-5    7bd9079  make final    8, 91,966 logic    -0.96     -7.6      -0.17      0         0        n/a         route.rst
eco-23     38a1259  ECO round 1   8, 91,966 logic    n/a       n/a       n/a        0         stopped  n/a         route.rst
eco-24     b904489  ECO round 1   8, 91,966 logic    -1.51     -12.3     -0.53      0         0        n/a         route.rst
eco-25     5b80146  ECO round 1   8, 91,966 logic    n/a       n/a       n/a        0         stopped  n/a         route.rst
eco-26     6ab81d9  ECO round 1   8, 91,966 logic    n/a       n/a       n/a        0         stopped  n/a         route.rst
eco-27     6ad24ac  ECO round 1   8, 91,966 logic    n/a       n/a       n/a        0         stopped  n/a         route.rst
eco-28     2b77d52  ECO round 1   8, 91,966 logic    -0.63     -0.92     -0.13      0         0        n/a         route.rst
so-16      2b77d52  sign-off      8, 91,966 logic    -0.63     -0.92     -0.13      0         n/a      n/a         route.rst
eco-29     2b77d52  ECO round 2   8, 91,966 logic    n/a       n/a       n/a        0         stopped  n/a         route.rst
integ-3    2b77d52  integration   8, 91,966 logic    n/a       n/a       n/a        n/a       n/a      n/a         route.rst
trunk-1    draft    ECO route     8, 91,966 logic    n/a       n/a       n/a        0         0        n/a         route.rst
eco-30     0772cd2  ECO round 1   8, 91,966 logic    -0.49     -0.74     -0.18      0         0        n/a         route.rst
eco-31     0772cd2  ECO round 2   8, 91,966 logic    -0.38     -0.38     0.03       0         0        n/a         route.rst
clean-6    0772cd2  make signoff  8, 91,966 logic    -0.38     -0.38     0.03       0         0        n/a         route.rst
so-17      0772cd2  sign-off      8, 91,966 logic    -0.38     -0.38     0.03       0         0        n/a         route.rst
eco-32     0772cd2  ECO round 3   8, 91,966 logic    -0.02     -0.03     0.00       0         0        n/a         route.rst
cap-1      draft    ECO repair    8, 91,966 logic    n/a       n/a       n/a        n/a       n/a      n/a         route.rst
clean-7    9ef9bad  make signoff  8, 91,966 logic    -0.02     -0.03     0.00       0         0        n/a         route.rst
so-18      9ef9bad  sign-off      8, 91,966 logic    -0.02     -0.03     0.00       0         0        n/a         route.rst
handoff-2  9ef9bad  hand-off      8, 91,966 logic    n/a       n/a       n/a        n/a       n/a      n/a         route.rst
integ-5    9ef9bad  integration   8, 91,966 logic    n/a       n/a       n/a        n/a       n/a      n/a         route.rst
close-1    draft    ECO probe     8, 91,966 logic    n/a       n/a       n/a        n/a       n/a      n/a         route.rst
eco-33     73554ae  ECO close 1   8, 91,966 logic    -0.10     -0.10     0.03       0         0        n/a         route.rst
clean-8    73554ae  make signoff  8, 91,966 logic    n/a       n/a       n/a        0         stopped  n/a         route.rst
close-2    draft    ECO probe     8, 91,966 logic    -0.07     -0.07     n/a        n/a       n/a      n/a         route.rst
eco-34     555bd47  ECO close 1   8, 91,966 logic    0.10      0.00      0.03       0         0        n/a         route.rst
eco-35     555bd47  ECO close 2   8, 91,966 logic    0.11      0.00      0.03       0         0        n/a         route.rst
clean-9    a239be8  make signoff  8, 91,966 logic    0.10      0.00      0.03       0         0        n/a         route.rst
so-19      a239be8  sign-off      8, 91,966 logic    0.10      0.00      0.03       0         0        n/a         route.rst
handoff-3  a239be8  hand-off      8, 91,966 logic    n/a       n/a       n/a        n/a       n/a      n/a         route.rst
integ-6    a239be8  integration   8, 91,966 logic    n/a       n/a       n/a        n/a       n/a      n/a         route.rst
clk-3      draft    clock probe   8, 91,966 logic    0.10      0.00      0.03       0         0        n/a         route.rst
rel-1      a239be8  release run   8, 91,966 logic    0.10      0.00      0.03       0         0        n/a         route.rst
eco-36     42237ac  clock stage   8, 91,966 logic    0.10      0.00      0.03       0         0        n/a         route.rst
clean-10   42237ac  make signoff  8, 91,966 logic    0.10      0.00      0.03       0         0        n/a         route.rst
so-20      42237ac  sign-off      8, 91,966 logic    0.10      0.00      0.03       0         0        n/a         route.rst
handoff-4  42237ac  hand-off      8, 91,966 logic    n/a       n/a       n/a        n/a       n/a      n/a         route.rst
integ-7    42237ac  integration   8, 91,966 logic    n/a       n/a       n/a        n/a       n/a      n/a         route.rst
gp-2       draft    placement     8, 91,966 logic    n/a       n/a       n/a        n/a       n/a      n/a         route.rst
gp-3       draft    placement     8, 91,966 logic    -1.33     -4.61     n/a        n/a       n/a      n/a         route.rst
rel-2      3666a3b  release run   8, 91,966 logic    0.10      0.00      0.03       0         0        n/a         route.rst
det-1      e0675c3  placement     8, 91,966 logic    n/a       n/a       n/a        n/a       n/a      n/a         route.rst
clean-11   e0675c3  make signoff  8, 91,966 logic    0.10      0.00      0.03       0         0        n/a         route.rst
eco_best   d49a1e4  best round    8, 91,966 logic    0.10      0.00      0.03       0         0        n/a         route.rst
so-21      d49a1e4  sign-off      8, 91,966 logic    0.10      0.00      0.03       0         0        n/a         route.rst
integ-8    d49a1e4  integration   8, 91,966 logic    n/a       n/a       n/a        n/a       n/a      n/a         route.rst
handoff-5  d49a1e4  hand-off      8, 91,966 logic    n/a       n/a       n/a        n/a       n/a      n/a         route.rst
clk-4      draft    clock probe   8, 91,966 logic    0.08      0.00      0.03       0         0        n/a         route.rst
clean-12   dcc9443  make signoff  8, 91,966 logic    0.08      0.00      0.03       0         0        n/a         route.rst
so-22      dcc9443  sign-off      8, 91,966 logic    0.08      0.00      0.03       0         0        n/a         route.rst
idle-1     b7a01c5  idle power    8, 91,966 logic    -0.68     -7.29     -0.05      n/a       n/a      n/a         route.rst
idle-2     c32bbab  clock stage   8, 91,966 logic    -0.20     -0.42     0.02       n/a       0        n/a         route.rst
clean-13   c32bbab  make signoff  8, 91,966 logic    -0.15     -0.15     0.03       0         0        n/a         route.rst
so-23      c32bbab  sign-off      8, 91,966 logic    -0.15     -0.15     0.03       0         0        n/a         route.rst
swap-1     draft    ECO close     8, 91,966 logic    -0.05     -0.05     0.02       n/a       0        n/a         route.rst
swap-2     13ef9b8  ECO close     8, 91,966 logic    0.11      0.00      0.02       n/a       0        n/a         route.rst
det-2      65affa7  placement     8, 91,966 logic    n/a       n/a       n/a        n/a       n/a      n/a         route.rst
el-1       draft    clock stage   8, 91,966 logic    -0.94     n/a       n/a        n/a       n/a      n/a         route.rst
el-2       cbf096b  clock stage   8, 91,966 logic    -0.15     -0.15     0.03       n/a       0        n/a         route.rst
tr-1       draft    global route  8, 91,966 logic    n/a       n/a       n/a        n/a       n/a      n/a         route.rst
tr-2       draft    route, ECO    8, 91,966 logic    n/a       n/a       n/a        n/a       0        n/a         route.rst
rp-1       draft    ECO route     8, 91,966 logic    n/a       n/a       n/a        n/a       n/a      n/a         route.rst
rp-2       draft    ECO route     8, 91,966 logic    n/a       n/a       n/a        n/a       n/a      n/a         route.rst
rp-3       65affa7  ECO route     8, 91,966 logic    n/a       n/a       n/a        n/a       n/a      n/a         route.rst
rp-4       draft    ECO rounds    8, 91,966 logic    -0.57     -0.75     -0.08      n/a       0        n/a         route.rst
hold-1     draft    clock stage   8, 91,966 logic    0.06      0.00      0.03       n/a       n/a      n/a         route.rst
clean-14   6285ffc  make signoff  8, 91,966 logic    0.10      0.00      -0.03      0         0        n/a         route.rst
so-24      6285ffc  sign-off      8, 91,966 logic    0.10      0.00      -0.03      0         0        n/a         route.rst
hold-2     b4ca8a4  clock stage   8, 91,966 logic    0.10      0.00      0.03       n/a       0        n/a         route.rst
det-3      4806b9c  placement     8, 91,966 logic    n/a       n/a       n/a        n/a       n/a      n/a         route.rst
sram-1     2becdcd  clock stage   8, 91,966 logic    n/a       n/a       n/a        n/a       n/a      n/a         route.rst
sram-2     2becdcd  clock stage   8, 91,966 logic    -0.29     -0.38     0.02       n/a       0        n/a         route.rst
place-15   4806b9c  placement     8, 91,966 logic    -0.52     -13.7     -0.43      n/a       n/a      n/a         rtl.rst
rtl-7      df54818  placement     8, 94,985 logic    -1.23     -130.9    -0.44      n/a       n/a      n/a         rtl.rst
so-rtl-7   2ee5d75  function      8, 94,985 logic    n/a       n/a       n/a        n/a       n/a      n/a         rtl.rst
so-rtl-8   798d0b7  function      8, 94,985 logic    n/a       n/a       n/a        n/a       n/a      n/a         rtl.rst
gp-9       draft    placement     8, 94,572 logic    n/a       n/a       n/a        n/a       n/a      n/a         rtl.rst
rtl-8      73eb815  placement     8, 94,572 logic    -0.31     -5.1      -0.39      n/a       n/a      n/a         rtl.rst
so-rtl-9   73eb815  function      8, 94,572 logic    n/a       n/a       n/a        n/a       n/a      n/a         rtl.rst
so-rtl-10  6645212  function      8, 94,572 logic    n/a       n/a       n/a        n/a       n/a      n/a         rtl.rst
clean-15   4806b9c  make signoff  8, 91,966 logic    0.06      0.00      0.03       0         0        n/a         route.rst
so-25      4806b9c  sign-off      8, 91,966 logic    0.06      0.00      0.03       0         0        n/a         route.rst
arr-1      draft    clock stage   8, 91,966 logic    n/a       n/a       n/a        n/a       n/a      n/a         route.rst
clean-16   fc67a7a  make signoff  8, 94,572 logic    0.10      0.00      -0.03      0         0        n/a         route.rst
so-26      fc67a7a  sign-off      8, 94,572 logic    n/a       n/a       -0.03      0         0        n/a         route.rst
cross-1    2e8410c  sign-off      8, 94,572 logic    n/a       n/a       n/a        n/a       n/a      n/a         route.rst
hold-3     561bbe7  clock stage   8, 94,572 logic    0.10      0.00      0.03       n/a       0        n/a         route.rst
so-27      561bbe7  sign-off      8, 94,572 logic    0.10      0.00      0.03       0         0        n/a         route.rst
integ-9    561bbe7  integration   8, 94,572 logic    n/a       n/a       n/a        n/a       n/a      n/a         route.rst
handoff-5  561bbe7  hand-off      8, 94,572 logic    n/a       n/a       n/a        n/a       n/a      n/a         route.rst
fj-1       dc6ce35  clock stage   8, 94,572 logic    n/a       n/a       n/a        n/a       n/a      n/a         route.rst
det-4      6f0312a  placement     8, 94,572 logic    n/a       n/a       n/a        n/a       n/a      n/a         route.rst
grt-3      6f0312a  global route  8, 94,572 logic    n/a       n/a       -0.15      n/a       n/a      n/a         route.rst
clean-17   bf7d048  make signoff  8, 94,572 logic    0.09      0.00      0.03       0         0        n/a         route.rst
clean-17b  bf7d048  route         8, 94,572 logic    -0.38     -7.3      -0.10      0         0        n/a         route.rst
cs-1       bf7d048  clock stage   8, 94,572 logic    -0.00     -0.00     0.03       n/a       0        n/a         route.rst
so-28      bf7d048  sign-off      8, 94,572 logic    0.09      0.00      0.03       0         0        n/a         route.rst
integ-10   bf7d048  integration   8, 94,572 logic    n/a       n/a       n/a        n/a       n/a      n/a         route.rst
handoff-6  bf7d048  hand-off      8, 94,572 logic    n/a       n/a       n/a        n/a       n/a      n/a         route.rst
rep-1      bf7d048  ECO round 1   8, 94,572 logic    -0.15     -0.33     0.00       n/a       0        n/a         route.rst
rep-2      bf7d048  clock stage   8, 94,572 logic    0.09      0.00      0.03       n/a       0        n/a         route.rst
rep-3      bf7d048  ECO round 1   8, 94,572 logic    -0.15     -0.33     0.00       n/a       0        n/a         route.rst
=========  =======  ============  =================  ========  ========  =========  ========  =======  ==========  ===============
