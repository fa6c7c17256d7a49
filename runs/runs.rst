Runs
====

One row for each run that decided something. Timing is at the slow corner
(setup) and the fast corner (hold); overflow is the global router's total;
DRC is the router's violation count; area is the design area that the flow
reports, macros included. The placement row's -4.50 ns is the flow's free
test_mode path that the SDC now excludes; r2r marks a register-to-register
figure.

=================== ============= ======== ========= ======== ========== ===== ============ ==========================
run                 stage         WNS ns   TNS ns    hold ns  overflow   DRC   area mm2     record
=================== ============= ======== ========= ======== ========== ===== ============ ==========================
trial synthesis     synthesis     -        -         -        -          -     -            trial_lanes.rst
32 lanes placed     placement     -0.49    -4.73     -        4,361      -     2.31         trial_place32.rst
16 lanes, CI        global place  0.79 r2r -         -        -          -     -            gpl16.rst
16 lanes, pass 1    placement     -4.50    -11.81    -0.25    0          -     2.08         first_pass.rst
16 lanes, pass 1    clock tree    -0.372   -0.734    +0.096   -          -     -            first_pass.rst
16 lanes, pass 1    global route  -0.465   -0.9      -        0          -     -            first_pass.rst
16 lanes, pass 2    global route  +0.07    0         -0.07    0          -     -            full_pass.rst
16 lanes, pass 2    finish        -0.45    -2.80     -0.07    -          0     2.18         full_pass.rst
16 lanes, pass 2    sign-off      -1.349   -23.28    -0.071   -          0     2.18         full_pass.rst
timing ECO          finish        -0.106   -0.330    +0.066   -          0     2.18         full_pass.rst
timing ECO          sign-off      -0.510   -13.39    met      -          0     2.18         full_pass.rst
frozen outline      clock tree    +0.113   0         +0.100   -          -     2.15         closure.rst
frozen outline      global route  +0.065   0         -0.340   0          -     -            closure.rst
frozen outline      finish        -1.553   -18.28    -0.023   -          0     2.18         closure.rst
frozen outline      sign-off      -1.553   -18.28    -0.023   -          0     2.18         closure.rst
closure ECO         finish        +0.094   0         -0.073   -          0     2.19         closure.rst
closure ECO         sign-off      +0.094   0         -0.073   -          0     2.19         closure.rst
clean checkout      global route  -        -         -        1          -     -            eco_rounds.rst
clean checkout      global route  +0.072   0         -0.199   0          -     -            eco_rounds.rst
clean checkout      detail route  -        -         -        -          3     -            eco_rounds.rst
ECO round 2         finish        +0.179   0         -0.060   -          0     -            eco_rounds.rst
ECO round 2         sign-off      +0.179   0         -0.060   -          0     -            eco_rounds.rst
ECO round 3         finish        +0.078   0         +0.059   -          0     2.19         eco_rounds.rst
ECO round 3         sign-off      +0.078   0         +0.045   -          0     2.19         eco_rounds.rst
clean checkout 2    clock tree    +0.113   0         +0.100   -          -     -            clean_pass.rst
clean checkout 2    global route  +0.093   0         -0.273   0          -     -            clean_pass.rst
clean checkout 2    detail route  -        -         -        -          0     -            clean_pass.rst
clean checkout 2    finish        -0.438   -0.691    -0.043   -          0     2.18         clean_pass.rst
clean ECO 1-3       finish        +0.104   0         +0.083   -          0     2.19         clean_pass.rst
clean ECO 3         sign-off      met      0         met      -          0     2.19         clean_pass.rst
clean ECO 4-6       finish        +0.580   0         +0.083   -          0     2.19         clean_pass.rst
clean ECO 7-8       finish        +0.580   0         +0.083   -          0     2.19         clean_pass.rst
clean ECO 8         sign-off      +0.580   0         +0.072   -          0     2.19         clean_pass.rst
clean ECO 8         release       +0.580   0         +0.072   -          0     2.19         clean_pass.rst
tree A-F, rel 1.0   clock tree    +0.053   0         +0.099   -          -     -            power.rst
tree E, rel 1.0     global route  +0.110   0         -0.166   0          -     -            power.rst
ECO stage, rel 1.0  finish        +0.580   0         +0.083   -          0     -            eco_convergence.rst
gated RTL, trial    clock tree    +0.031   0         +0.099   -          -     -            power.rst
gated RTL, trial    global route  +0.028   0         -0.005   0          -     -            power.rst
release 1.1         clock tree    +0.031   0         +0.099   -          -     -            release_1_1.rst
release 1.1         global route  +0.028   0         -0.005   0          -     -            release_1_1.rst
release 1.1         detail route  -        -         -        -          0     -            release_1_1.rst
release 1.1         finish        -0.311   -1.466    -0.053   -          0     -            release_1_1.rst
release 1.1         ECO round 1   +0.286   0         -0.080   -          0     -            release_1_1.rst
release 1.1         ECO round 2   +0.454   0         +0.032   -          0     -            release_1_1.rst
release 1.1         ECO round 3   +0.491   0         +0.075   -          0     -            release_1_1.rst
release 1.1         ECO round 4   +0.504   0         +0.075   -          0     2.15         release_1_1.rst
release 1.1         sign-off      +0.504   0         +0.058   -          0     2.15         release_1_1.rst
release 1.1         release       +0.504   0         +0.058   -          0     2.15         release_1_1.rst
new scan chain ends clock tree    +0.041   0         +0.093   -          -     -            release_1_1.rst
new scan chain ends global route  +0.069   0         -0.023   0          -     -            release_1_1.rst
trial hand trunk    clock tree    +0.708   0         +0.100   -          -     -            clock_tree.rst
trial small padding clock tree    +0.003   0         +0.093   -          -     -            clock_tree.rst
trial inner padding clock tree    +0.009   0         +0.097   -          -     -            clock_tree.rst
trial clock layers  global route  +0.060   0         -0.077   0          -     -            clock_tree.rst
1.1 release pass    clock tree    +0.041   0         +0.093   -          -     -            release_1_1.rst
1.1 release pass    global route  +0.025   0         -0.023   0          -     -            release_1_1.rst
1.1 release pass    detail route  -        -         -        -          0     -            release_1_1.rst
1.1 release pass    finish        -0.445   -1.636    -0.064   -          0     2.14         release_1_1.rst
1.1 release pass    ECO round 1   +0.139   0         +0.037   -          0     -            release_1_1.rst
1.1 release pass    ECO round 2   +0.456   0         +0.011   -          0     -            release_1_1.rst
1.1 release pass    ECO round 3   +0.527   0         +0.088   -          0     2.16         release_1_1.rst
1.1 release pass    sign-off      +0.527   0         +0.048   -          0     2.16         release_1_1.rst
1.1 release pass    release       +0.527   0         +0.048   -          0     2.16         release_1_1.rst
1.2 base, dev       clock tree    +0.171   0         +0.100   -          -     -            release_1_2.rst
1.2 base, dev       global route  -0.258   -3.209    -0.070   0          -     -            release_1_2.rst
1.2 base, dev       detail route  -        -         -        -          0     -            release_1_2.rst
1.2 base, dev       finish        -1.132   -22.43    -0.062   -          0     2.17         release_1_2.rst
1.2 base, dev       ECO round 1   -0.103   -0.271    -0.036   -          0     -            release_1_2.rst
1.2 base, dev       ECO round 2   +0.488   0         -0.065   -          0     -            release_1_2.rst
1.2 base, dev       ECO round 3   +0.573   0         +0.087   -          0     2.17         release_1_2.rst
1.2 base, dev       sign-off      +0.571   0         +0.014   -          0     2.17         release_1_2.rst
1.2 clip ECO 1      metal ECO     +0.415   0         +0.087   -          0     2.17         release_1_2.rst
1.2 clip ECO 1      sign-off      +0.415   0         +0.014   -          0     2.17         release_1_2.rst
1.2 clip ECO 2      metal ECO     -        -         -        -          0     -            release_1_2.rst
1.2 clip ECO 3      spare mapping -        -         -        -          -     -            release_1_2.rst
1.2 clip ECO 4      metal ECO     +0.416   0         +0.087   -          0     2.17         release_1_2.rst
1.2 clip ECO 4      sign-off      +0.555   0         +0.015   -          0     2.17         release_1_2.rst
1.2 release pass    clock tree    +0.171   0         +0.100   -          -     -            release_1_2.rst
1.2 release pass    global route  -0.258   -3.209    -0.070   0          -     -            release_1_2.rst
1.2 release pass    detail route  -        -         -        -          0     -            release_1_2.rst
1.2 release pass    finish        -1.132   -22.43    -0.062   -          0     2.17         release_1_2.rst
1.2 release pass    ECO round 1   -0.103   -0.271    -0.036   -          0     -            release_1_2.rst
1.2 release pass    ECO round 2   +0.488   0         -0.065   -          0     -            release_1_2.rst
1.2 release pass    ECO round 3   +0.573   0         +0.087   -          0     2.17         release_1_2.rst
1.2 release pass    sign-off      +0.571   0         +0.014   -          0     2.17         release_1_2.rst
1.2 release pass    release       +0.571   0         +0.014   -          0     2.17         release_1_2.rst
1.2 release clip    metal ECO     +0.416   0         +0.087   -          0     2.17         release_1_2.rst
1.2 release clip    sign-off      +0.555   0         +0.015   -          0     2.17         release_1_2.rst
1.2 release clip    release       +0.555   0         +0.015   -          0     2.17         release_1_2.rst
psync32 synthesis   synthesis     -        -         -        -          -     2.14         psync32_synthesis.rst
psync32 cand0       placement     -0.360   -3.94     -0.576   6,987      -     2.34         psync32_floorplan.rst
psync32 cand1       placement     -0.851   -21.56    -0.603   30,489     -     2.35         psync32_floorplan.rst
psync32 cand2       placement     -0.571   -13.76    -0.586   25,498     -     2.35         psync32_floorplan.rst
psync32 cand2       clock tree    +0.083   0         +0.054   -          -     -            psync32_floorplan.rst
psync32 cand3       placement     -        -         -        -          -     -            psync32_floorplan.rst
psync32 probe1      global route  -        -         -        0          -     -            psync32_floorplan.rst
psync32 probe8      global route  -        -         -        0          -     -            psync32_floorplan.rst
psync32 cand4       placement     +0.190   0         -0.596   0          -     2.35         psync32_floorplan.rst
psync32 cand4       clock tree    +0.128   0         +0.099   -          -     -            psync32_floorplan.rst
psync32 bal1        clock tree    +0.066   0         +0.099   -          -     -            psync32_clock.rst
psync32 bal2        clock tree    +0.061   0         +0.099   -          -     -            psync32_clock.rst
psync32 bal3        clock tree    +0.050   0         +0.099   -          -     -            psync32_clock.rst
psync32 bal4        clock tree    +0.094   0         +0.093   -          -     -            psync32_clock.rst
psync32 tree3       clock tree    +0.129   0         +0.099   -          -     -            psync32_tree.rst
psync32 tree5       clock tree    +0.064   0         +0.099   -          -     -            psync32_tree.rst
psync32 tree8       clock tree    +0.089   0         +0.098   -          -     -            psync32_tree.rst
psync32 tree9       clock tree    +0.089   0         +0.098   -          -     -            psync32_tree.rst
psync32 pass 1      clock tree    +0.128   0         +0.099   -          -     -            psync32_full_pass.rst
psync32 pass 1      global route  -0.102   -0.444    -0.295   0          -     -            psync32_full_pass.rst
psync32 pass 1      detail route  -        -         -        -          0     -            psync32_full_pass.rst
psync32 pass 1      finish        -1.684   -21.32    -0.313   -          0     -            psync32_full_pass.rst
psync32 pass 1      ECO round 1   -5.297   -25.29    -0.484   -          0     -            psync32_full_pass.rst
psync32 pass 1      sign-off      -5.297   -25.29    -0.484   -          0     2.46         psync32_full_pass.rst
psync32 balanced    global route  -0.738   -2.626    -0.348   0          -     -            psync32_full_pass.rst
psync32 balanced    finish        -1.056   -9.70     -0.295   -          0     -            psync32_full_pass.rst
psync32 balanced    ECO round 1   -0.182   -0.182    -0.633   -          0     -            psync32_full_pass.rst
psync32 gplnr       placement     +0.138   0         -        0          -     -            psync32_runtime.rst
psync32 prod5       placement     -        -         -        -          -     -            psync32_product.rst
psync32 pass 2      placement     +0.302   0         -        -          -     -            psync32_pass2.rst
psync32 r14bal      clock tree    +0.104   0         +0.100   -          -     -            psync32_pass2.rst
psync32 r14bal      global route  -0.477   -2.689    -0.115   0          -     -            psync32_pass2.rst
psync32 pass 2      clock tree    +0.132   0         +0.100   -          -     -            psync32_pass2.rst
psync32 pass 2      global route  -0.038   -0.038    -0.035   0          -     -            psync32_pass2.rst
psync32 pass 2      finish        -0.343   -1.899    -0.036   -          0     -            psync32_pass2.rst
psync32 eco1        ECO round 1   +0.170   0         +0.038   -          0     -            psync32_pass2.rst
psync32 pass 2      ECO round 1   +0.310   0         +0.054   -          0     -            psync32_pass2.rst
psync32 pass 2      ECO round 2   +0.445   0         +0.069   -          0     -            psync32_pass2.rst
psync32 pass 2      ECO round 3   +0.445   0         +0.069   -          0     -            psync32_pass2.rst
psync32 pass 2      sign-off      +0.445   0         +0.069   -          0     2.42         psync32_pass2.rst
psync32 offreg2     global route  -0.384   -1.149    -0.102   0          -     -            psync32_sram_offset.rst
psync32 slewlift    global route  -0.618   -1.186    +0.016   0          -     -            psync32_sram_offset.rst
psync32 cross5      global route  -0.225   -0.849    +0.004   0          -     -            psync32_clock_slew.rst
psync32 pass 3      clock tree    +0.179   0         +0.100   -          -     -            psync32_pass3.rst
psync32 pass 3      global route  -0.384   -1.149    -0.102   0          -     -            psync32_pass3.rst
psync32 pass 3      finish        -0.704   -3.329    -0.052   -          0     -            psync32_pass3.rst
psync32 pass 3      ECO round 1   -0.052   -0.052    +0.051   -          0     -            psync32_pass3.rst
psync32 pass 3      ECO round 2   +0.125   0         +0.082   -          0     -            psync32_pass3.rst
psync32 pass 3      sign-off      +0.125   0         +0.082   -          0     2.42         psync32_pass3.rst
psync32 prod0       global route  -0.225   -0.849    +0.004   0          -     -            psync32_product.rst
psync32 prodA       global route  +0.005   0         +0.010   0          -     -            psync32_product.rst
psync32 prodB       global route  failed   -         -        27,519     -     -            psync32_product.rst
psync32 prodC       global route  -0.011   -0.011    -0.061   0          -     -            psync32_product.rst
psync32 slew12      global route  -0.819   -6.078    -0.067   0          -     -            psync32_clock_slew.rst
psync32 crosslast   global route  -0.208   -0.825    -0.056   0          -     -            psync32_clock_slew.rst
release 2.0         clock tree    +0.210   0         +0.099   -          -     -            release_2_0.rst
release 2.0         global route  -0.011   -0.011    -0.061   0          -     -            release_2_0.rst
release 2.0         finish        -0.136   -0.540    -0.106   -          0     -            release_2_0.rst
release 2.0         ECO round 1   +0.174   0         +0.060   -          0     -            release_2_0.rst
release 2.0         ECO round 2   +0.446   0         +0.060   -          0     -            release_2_0.rst
release 2.0         ECO round 3   +0.481   0         +0.066   -          0     -            release_2_0.rst
release 2.0         sign-off      +0.481   0         +0.066   -          0     2.42         release_2_0.rst
release 1.3         clock tree    +0.252   0         +0.100   -          -     -            release_1_3.rst
release 1.3         global route  -0.543   -1.297    -0.049   0          -     -            release_1_3.rst
release 1.3         finish        -2.656   -55.25    -0.079   -          0     -            release_1_3.rst
release 1.3         ECO round 1   +0.287   0         -0.143   -          0     -            release_1_3.rst
release 1.3         ECO round 2   +0.398   0         -0.028   -          0     -            release_1_3.rst
release 1.3         ECO round 3   -0.143   -0.143    +0.067   -          0     -            release_1_3.rst
release 1.3         ECO round 4   +0.337   0         +0.067   -          0     -            release_1_3.rst
release 1.3         ECO round 5   +0.520   0         +0.067   -          0     -            release_1_3.rst
release 1.3 base    sign-off      +0.520   0         +0.067   -          0     2.17         release_1_3.rst
release 1.3 clip    sign-off      +0.511   0         +0.067   -          0     2.17         release_1_3.rst
release 2.1         clock tree    +0.040   0         +0.096   -          -     -            release_2_1.rst
release 2.1         global route  +0.047   0         +0.042   0          -     -            release_2_1.rst
release 2.1         finish        -0.460   -1.030    +0.036   -          0     -            release_2_1.rst
release 2.1         ECO round 1   +0.368   0         +0.096   -          0     -            release_2_1.rst
release 2.1         ECO round 2   +0.450   0         +0.022   -          0     -            release_2_1.rst
release 2.1         ECO round 3   +0.377   0         +0.019   -          0     -            release_2_1.rst
release 2.1         ECO round 4   +0.450   0         +0.100   -          0     -            release_2_1.rst
release 2.1         ECO round 5   +0.377   0         +0.100   -          0     -            release_2_1.rst
release 2.1         ECO round 6   +0.450   0         +0.100   -          0     -            release_2_1.rst
release 2.1         sign-off      +0.458   0         +0.075   -          0     2.40         release_2_1.rst
release 1.4         clock tree    +0.186   0         +0.100   -          -     -            release_1_4.rst
release 1.4         global route  -0.094   -0.170    -0.000   0          -     -            release_1_4.rst
release 1.4         finish        -2.011   -40.559   -0.152   -          0     -            release_1_4.rst
release 1.4         ECO round 1   -1.075   -80.989   -0.047   -          0     -            release_1_4.rst
release 1.4         ECO round 2   -0.243   -1.930    -0.031   -          0     -            release_1_4.rst
release 1.4         ECO round 3   +0.230   0         -0.042   -          0     -            release_1_4.rst
release 1.4         ECO round 4   +0.482   0         +0.053   -          0     -            release_1_4.rst
release 1.4         ECO round 5   +0.574   0         -0.017   -          0     -            release_1_4.rst
release 1.4         ECO round 6   +0.574   0         -0.001   -          0     -            release_1_4.rst
release 1.4         ECO round 7   +0.574   0         +0.048   -          0     -            release_1_4.rst
release 1.4 base    sign-off      +0.574   0         +0.048   -          0     2.17         release_1_4.rst
release 1.4 clip    sign-off      +0.359   0         +0.048   -          0     2.17         release_1_4.rst
release 2.2         clock tree    +0.043   0         +0.100   -          -     -            release_2_2.rst
release 2.2         global route  -0.863   -10.179   -0.050   0          -     -            release_2_2.rst
release 2.2         finish        -0.431   -3.008    -0.057   -          0     -            release_2_2.rst
release 2.2         ECO round 1   +0.011   0         +0.029   -          0     -            release_2_2.rst
release 2.2         ECO round 2   +0.057   0         +0.075   -          0     -            release_2_2.rst
release 2.2         ECO round 3   +0.274   0         +0.075   -          0     -            release_2_2.rst
release 2.2         ECO round 4   +0.291   0         +0.075   -          0     -            release_2_2.rst
release 2.2         ECO round 5   +0.274   0         +0.075   -          0     -            release_2_2.rst
release 2.2         ECO round 6   +0.296   0         +0.075   -          0     -            release_2_2.rst
release 2.2         sign-off      +0.296   0         +0.009   -          0     2.42         release_2_2.rst
=================== ============= ======== ========= ======== ========== ===== ============ ==========================
