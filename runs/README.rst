.. ===========================================================================
.. README.rst : table of runs
.. ===========================================================================

====
Runs
====

Each run that decided something has a record in this folder. The table
lists them in order.

=========================== ============ ============== ======= ======= ======= ========== ====== ===========
Run                         Commit       Stage reached  WNS ns  TNS ns  Hold ns Overflow   DRC    Area um2
=========================== ============ ============== ======= ======= ======= ========== ====== ===========
first_synthesis (lane)      66d849c      synthesis      --      --      --      --         --     5,606
first_synthesis (top, 6)    66d849c+     synthesis      --      --      --      --         --     1,746
lane_placed                 cefcd7a      placement      +0.063  0       -0.052  --         --     3,952
lane_placed                 cefcd7a      clock tree     +0.006  0       +0.006  --         --     4,185
top_placed                  cefcd7a      placement      +0.099  0       -0.002  --         --     2,304
top_placed                  cefcd7a      clock tree     +0.013  0       +0.005  --         --     2,586
lane_routed                 dfe9bdd      global route   +0.013  0       --      0          --     --
lane_routed                 dfe9bdd      GDS, sign-off  +0.024  0       +0.003  --         0      4,095
top_routed, first           03f4912      global route   -0.435  -2.168  --      0          --     --
top_routed, first           03f4912      GDS, sign-off  -0.427  -1.802  -0.128  --         0      2,401
top_routed, second          fba53e3      global route   0       0       --      0          --     --
top_routed, second          fba53e3      GDS, OPEN      +0.026  0       +0.005  --         0      2,337
frozen_pass (lane)          8be0009      GDS, sign-off  +0.022  0       +0.006  --         0      4,104
frozen_pass (top)           f8ab19a      final, no GDS  +0.003  0       +0.003  0          --     2,326
make_signoff (lane)         6cb2a27      GDS, sign-off  +0.022  0       +0.006  --         0      4,104
make_signoff (top)          6cb2a27      GDS, FAIL      +0.041  0       +0.002  0          0      2,400
closure (lane)              8df34be      GDS, PASS      +0.022  0       +0.006  --         0      4,103
closure (top)               8df34be      GDS, PASS      +0.035  0       +0.003  --         0      2,412
release 1.0 (lane)          8df34be      release, PASS  +0.022  0       +0.006  --         0      4,103
release 1.0 (top)           8df34be      release, PASS  +0.035  0       +0.003  --         0      2,412
boundary_hold (lane)        efe0f19      GDS, PASS      +0.046  0       +0.005  --         0      4,054
boundary_hold (top)         efe0f19      GDS, FAIL      +0.047  0       +0.001  --         --     2,374
release_1_1 (lane)          4f0d3bf      release, PASS  +0.046  0       +0.005  --         0      4,054
release_1_1 (top)           4f0d3bf      GDS, FAIL      +0.044  0       +0.001  --         12,648 2,400
release_1_1, ECO (top)      f7da6a7      ECO route      +0.055  0       +0.002  --         --     --
release_1_1, limit (top)    7b6b3db      global route   +0.030  --      --      0          --     --
ring_reset_layout (lane)    2be7f98      GDS, PASS      +0.036  0       +0.007  --         0      4,069
ring_reset_layout, 18 ps    e6b0f9c      clock tree,    --      --      --      --         --     --
(top)                                    stopped
ring_reset_layout (top)     c14130c      GDS, PASS      +0.029  0       +0.004  0          0      2,546
ring_reset_layout, ECO      a5b2641+     ECO route,     +0.024  --      +0.008  --         --     --
trial (top)                              FAIL
eco_route_layout, ECO       930eba2 on   ECO route,     +0.024  0       +0.008  --         0      2,546
stage test (top)            c14130c      PASS
eco_route_layout (lane)     a187118      GDS, PASS      +0.030  0       +0.006  --         0      4,071
eco_route_layout (top)      a187118      GDS, PASS      +0.039  0       +0.007  0          0      2,531
release 1.2 (lane)          a187118      release, PASS  +0.030  0       +0.006  --         0      4,071
release 1.2 (top)           a187118      release, PASS  +0.039  0       +0.007  --         0      2,531
=========================== ============ ============== ======= ======= ======= ========== ====== ===========
