===============
Kiska-IRC runs
===============

One row per run that reached a stage worth recording. Slack is at SS with 5%
derates and the locked uncertainties, in ps. Placed figures use ideal clocks
and estimated wires, and are taken in sign-off's func view (``scan_en`` held
low). A dash means that the run did not reach the stage that gives the figure.
The area column names its unit: the cells' area in um2, the count of cells,
the cells' share of the core, or the die's area.
The records beside this file give the cause and the fix of each run that
decided something.

============= ========== ========== ============ ============= ====== ======== ===== ================= =========================================
run           commit     stage      WNS (ps)     TNS (ns)      hold   overflow DRC   area              record
============= ========== ========== ============ ============= ====== ======== ===== ================= =========================================
trial_l2      68be7fb    synthesis  --           --            --     --       --    9,196 um2 cells   2026-12-23_synth_lanes.rst (L = 2)
trial_l3      68be7fb    synthesis  --           --            --     --       --    11,294 um2 cells  2026-12-23_synth_lanes.rst (L = 3)
flow 17:48    68be7fb+   placement  -522.3       -497.5        --     --       --    52.0% of core     2026-12-23_placement_guide.rst (diverged)
gpl_noblock   68be7fb+   global pl. -40.9        --            --     --       --    --                2026-12-23_placement_guide.rst
lead_l2       fce1936    placement  -65.2        see record    --     --       --    51.8% of core     2026-12-23_placement_guide.rst
lead_l2       fce1936    clock tree -38.8        -0.99         +8.8   --       --    87,015 cells      2026-12-23_cts_grt_trial.rst
lead_l2       fce1936    global rt. -47.0        -0.54         +10.0  0        --    88,233 cells      2026-12-23_cts_grt_trial.rst
ci_clone      8400c51    placement  -139.8       -30.18        --     --       --    52.0% of core     2026-12-23_clean_placement.rst
runA          6e1f0e1    placement  -139.7       -30.17        --     --       --    76,790 cells      2026-12-23_scan_enable_tree.rst
runA          6e1f0e1    clock tree -73.4        -0.72         +15.8  --       --    85,926 cells      2026-12-23_scan_enable_tree.rst
flow          a606cf1    placement  -63.5        -5.80         --     --       --    51.8% of core     2026-12-23_pipelined_rtl.rst
flow          a606cf1    clock tree -47.5        -0.14         +16.2  --       --    88,344 cells      2026-12-23_pipelined_rtl.rst
flow          a606cf1    global rt. -57.4        -1.08         -0.5   0        --    90,002 cells      2026-12-23_pipelined_rtl.rst (route stopped)
runC          7b839c3    placement  -78.6        -2.06         --     --       --    51.6% of core     2026-12-23_pipelined_rtl.rst
runC          7b839c3    clock tree +3.6         0             +12.0  --       --    86,952 cells      2026-12-23_pipelined_rtl.rst
runC          7b839c3    global rt. -80.0        -0.39         +15.1  0        --    88,043 cells      2026-12-23_pipelined_rtl.rst
runC          7b839c3    routed     -34.4        -0.85         -9.1   0        0     88,043 cells      2026-12-23_route_signoff.rst
whole_c       7b839c3+   sign-off   -34.4        -0.85         -252.6 --       181   38,349 um2 die    2026-12-23_route_signoff.rst (FAIL)
whole_c2      7b839c3+   sign-off   -34.4        -0.85         -9.1   --       181   38,349 um2 die    2026-12-23_route_signoff.rst (OPEN)
ecoC          54e0a2a+   eco        +5.4         0             +8.1   0        0     88,044 cells      2026-12-24_closure.rst (runC's routes)
runD          ab60b06    placement  -101.0       -0.35         --     --       --    50.4% of core     2026-12-24_closure.rst
runE          f089518    placement  +20.1        0             --     --       --    50.3% of core     2026-12-24_closure.rst
runE          f089518    clock tree +0.3         0             +13.0  --       --    82,452 cells      2026-12-24_closure.rst
runE          f089518    global rt. +7.2         0             +18.5  0        --    83,236 cells      2026-12-24_closure.rst
runE          f089518    routed     -18.4        -0.10         +7.0   0        0     83,236 cells      2026-12-24_closure.rst (before the ECO)
runE          f089518    eco        +10.2        0             +10.1  0        0     83,242 cells      2026-12-24_closure.rst
whole_e       f089518    sign-off   +4.3         0             +10.1  --       0     38,349 um2 die    2026-12-24_closure.rst (FAIL: ir 3.12%)
whole_e3      7135917    sign-off   +4.6         0             +9.9   --       0     38,349 um2 die    2026-12-24_closure.rst (OPEN: electrical)
close_a       199720e    placement  +20.1        0             --     --       --    50.5% of core     2026-12-24_closing_run.rst
close_a       199720e    clock tree +9.1         0             +13.8  --       --    82,558 cells      2026-12-24_closing_run.rst
close_a       199720e    global rt. -26.0        -0.19         --     0        --    --                2026-12-24_closing_run.rst (stopped)
runF          3403ceb    placement  +20.1        0             --     --       --    50.5% of core     2026-12-24_closing_run.rst
runF          3403ceb    clock tree +9.1         0             +13.8  --       --    82,558 cells      2026-12-24_closing_run.rst
runF          3403ceb    global rt. +7.9         0             +4.8   0        --    83,501 cells      2026-12-24_closing_run.rst
runF          3403ceb    routed     -40.3        -0.17         +0.6   0        0     83,501 cells      2026-12-24_closing_run.rst (before the ECO)
runF          fc19203    final      -3.0         -0.003        +9.3   0        0     83,513 cells      2026-12-24_closing_run.rst (ECO read +11.1)
eco_try       5ab1e85    eco        +11.1        0             +9.3   0        0     83,513 cells      2026-12-24_closing_run.rst (runF's ECO, rounds 2-3)
whole_f       5ab1e85+   sign-off   +11.1        0             +9.3   --       0     38,349 um2 die    2026-12-24_closing_run.rst (FAIL: clocks)
runG          655f083    placement  +20.1        0             --     --       --    50.5% of core     2026-12-24_closing_run.rst
runG          655f083    clock tree +9.1         0             +13.8  --       --    82,558 cells      2026-12-24_closing_run.rst
runG          655f083    global rt. +7.9         0             +4.8   0        --    83,501 cells      2026-12-24_closing_run.rst
runG          655f083    routed     -40.3        -0.17         +0.6   0        0     83,501 cells      2026-12-24_closing_run.rst (before the ECO)
runG          655f083    eco        +11.1        0             +9.3   0        0     83,517 cells      2026-12-24_closing_run.rst (3 rounds)
whole_g       655f083    sign-off   +11.1        0             +9.3   --       0     38,349 um2 die    2026-12-24_closing_run.rst (PASS)
release_1_0   655f083    release    +11.1        0             +9.3   --       0     38,349 um2 die    2026-12-24_closing_run.rst (PASS, --release)
r10           655f083    clock tree +9.1         0             +13.8  --       --    82,558 cells      2026-12-25_clock_schedule.rst (1.0 rebuilt)
r10           655f083    global rt. +7.9         0             +4.8   0        --    83,501 cells      2026-12-25_run_h.rst (1.0 rebuilt)
dev_a         d39b932    clock tree +7.9         0             +10.5  --       --    77,933 cells      2026-12-25_clock_schedule.rst
dev_a         d39b932    global rt. +10.1        0             +12.0  0        --    78,315 cells      2026-12-25_clock_schedule.rst
dev_d         d39b932+   clock tree +5.5         0             +10.4  --       --    75,434 cells      2026-12-25_clock_schedule.rst
dev_e         e3aea6e    clock tree +7.8         0             +10.4  --       --    75,615 cells      2026-12-25_clock_schedule.rst
runH          5568409    clock tree +7.8         0             +10.4  --       --    75,615 cells      2026-12-25_run_h.rst
runH          5568409    global rt. +4.7         0             +11.9  0        --    76,057 cells      2026-12-25_run_h.rst
runH          5568409    routed     -18.2        -0.09         +5.1   0        0     76,057 cells      2026-12-25_run_h.rst (before the ECO)
runH          e3a917e    eco        +10.1        0             +6.2   0        0     76,068 cells      2026-12-25_run_h.rst (3 rounds, moved commit)
dev_i         2e915fe    global rt. +8.5         0             +12.0  0        --    75,849 cells      2026-12-25_clock_spread.rst (runH's tree, 4 threads)
dev_i         21c7c76    routed     --           --            --     0        0     75,849 cells      2026-12-25_clock_spread.rst (clk spread 53.8 ps extracted)
rel11         962b0e3    clock tree +7.8         0             +10.4  --       --    75,615 cells      2026-12-25_release_1_1.rst
rel11         962b0e3    global rt. +4.7         0             +11.9  0        --    76,057 cells      2026-12-25_release_1_1.rst
rel11         962b0e3    routed     -18.2        -0.09         +5.1   0        0     76,057 cells      2026-12-25_release_1_1.rst (before the ECO)
rel11         962b0e3    eco        +10.1        0             +6.2   0        0     76,068 cells      2026-12-25_release_1_1.rst (3 rounds)
release_1_1   962b0e3    release    +10.1        0             +7.0   --       0     38,349 um2 die    2026-12-25_release_1_1.rst (PASS, --release)
rel12         b3eed33    clock tree +7.8         0             +10.4  --       --    75,615 cells      2026-12-25_build_1_2.rst
rel12         b3eed33    global rt. +8.5         0             +12.0  0        --    75,849 cells      2026-12-25_build_1_2.rst
rel12         b3eed33    routed     -24.2        -0.18         +5.9   0        0     75,849 cells      2026-12-25_build_1_2.rst (before the ECO)
rel12         b3eed33    eco        +6.5         0             +6.1   0        0     75,857 cells      2026-12-25_build_1_2.rst (1 repair round)
whole_rel12   b3eed33    sign-off   +6.5         0             -0.2   --       0     38,349 um2 die    2026-12-25_build_1_2.rst (FAIL: slack, hold at SS)
release_1_2   b3eed33    release    +6.5         0             -0.2   --       0     38,349 um2 die    2026-12-25_build_1_2.rst (FAIL: slack, --release)
fix12         b3eed33+   eco        +6.5         0             +6.2   0        0     75,858 cells      2026-12-25_build_1_2.rst (3f19309 on rel12's route)
whole_fix12   b3eed33+   sign-off   +6.5         0             +6.7   --       0     38,349 um2 die    2026-12-25_build_1_2.rst (PASS)
dev_pa        a3ded34    clock tree +5.8         0             +10.4  --       --    75,663 cells      2026-12-25_power_sram_balance.rst (BUFx6f leaves)
dev_pa        a3ded34    global rt. +9.7         0             +12.2  0        --    75,951 cells      2026-12-25_power_sram_balance.rst
dev_pa2       255c91a    global rt. +7.8         0             +12.3  0        --    75,987 cells      2026-12-25_power_sram_balance.rst
dev_pb        6341bb3    clock tree +6.8         0             +12.1  --       --    75,674 cells      2026-12-25_power_sram_balance.rst (leaves sized)
dev_pb        6341bb3    global rt. +10.0        0             +12.0  0        --    75,963 cells      2026-12-25_power_sram_balance.rst
dev_pc        1c236ae    global rt. +2.9         0             +12.1  0        --    75,849 cells      2026-12-25_power_sram_balance.rst (power recovery)
dev_ps        d6d2987    clock tree +5.4         0             +10.4  --       --    75,408 cells      2026-12-25_power_sram_balance.rst (short SRAM taps)
dev_ps        d6d2987    global rt. +3.8         0             +12.0  0        --    75,830 cells      2026-12-25_power_sram_balance.rst
dev_ps2       255c91a    global rt. +8.5         0             +12.0  0        --    75,722 cells      2026-12-25_power_sram_balance.rst
dev_pd        255c91a    global rt. +8.6         0             +12.0  0        --    75,857 cells      2026-12-25_power_sram_balance.rst (dev_i's tree)
vt_dev        d607006    flops      +5.8         0             +12.6  --       --    75,858 cells      2026-12-25_flop_power.rst (fix12's ECO database)
vt_dev        d607006    sign-off   +5.8         0             +12.6  --       --    66.52 mW          2026-12-25_flop_power.rst (PARTIAL: power, slack, clocks only)
dev_fr        cad9465    clock tree +1.1         0             +3.3   --       --    75,325 cells      2026-12-25_flop_power.rst (RVT flops before hold repair)
rel12c        d607006    eco        +6.5         0             +6.7   0        0     75,858 cells      2026-12-25_build_1_2c.rst (3 rounds; equal to fix12)
rel12c        d607006    flops      +5.8         0             +12.6  --       --    75,858 cells      2026-12-25_build_1_2c.rst (7,512 flops to RVT)
whole_rel12c  d607006    sign-off   +5.8         0             +12.6  --       0     38,349 um2 die    2026-12-25_build_1_2c.rst (FAIL: electrical, slew at SS)
vt2_dev       880bf88    sign-off   +5.8         0             +12.6  --       0     38,349 um2 die    2026-12-25_build_1_2c.rst (PASS; rel12c's ECO database)
rel13         cc748ce    placement  +19.9        0             --     --       --    50.6% of core     2026-12-26_build_1_3.rst (port mends, SRAM check derate)
rel13         cc748ce    clock tree -7.2         -0.07         +2.1   --       --    76,322 cells      2026-12-26_build_1_3.rst
rel13         cc748ce    global rt. +6.1         0             +12.0  0        --    76,792 cells      2026-12-26_build_1_3.rst
rel13         cc748ce    routed     -32.4        --            --     0        0     76,792 cells      2026-12-26_build_1_3.rst (8,100 s; ECO stopped)
place13       3552533    placement  +19.9        0             --     --       --    50.6% of core     2026-12-26_build_1_3.rst (flow view with the scan_out budget)
rel14         ef635a5    placement  +19.9        0             --     --       --    50.6% of core     2026-12-26_build_1_4.rst (14 threads; equal to rel13)
rel14         ef635a5    clock tree -7.2         -0.07         +2.1   --       --    76,322 cells      2026-12-26_build_1_4.rst
rel14         ef635a5    global rt. +9.2         0             +12.1  0        --    76,781 cells      2026-12-26_build_1_4.rst
rel14         ef635a5    routed     -35.4        -0.20         -0.3   --       0     76,781 cells      2026-12-26_build_1_4.rst (4,775 s at 14 threads)
rel14         ef635a5    eco        -4.4         --            +6.5   --       0     76,796 cells      2026-12-26_build_1_4.rst (round 1; the judge stopped the stage)
eco14         768471c    eco        --           --            --     --       --    --                2026-12-26_build_1_4.rst (round 2 from rel14's round 1; stopped in the router, DRT-1231)
eco14b        768471c    eco        -2.0         --            +5.2   --       0     --                2026-12-26_build_1_4.rst (round 1 with a 25 ps setup margin: +19.1 ps estimated)
rel15         ac59f07    placement  +20.0        0             --     --       --    50.6% of core     2026-12-26_build_1_5.rst (clean clone; 74,027 cells)
rel15         ac59f07    clock tree +8.7         0             +11.3  --       --    76,476 cells      2026-12-26_build_1_5.rst
rel15         ac59f07    global rt. +9.9         0             +8.2   0        --    77,343 cells      2026-12-26_build_1_5.rst
rel15         ac59f07    routed     -13.9        -0.07         +2.8   --       0     77,343 cells      2026-12-26_build_1_5.rst (5,862 s at 14 threads)
rel15         e28c4b4    eco        -3.1         --            +6.7   --       0     77,374 cells      2026-12-26_build_1_5.rst (round 1: +25.2 ps estimated)
rel15         e28c4b4    eco        -9.7         --            +6.7   --       0     77,376 cells      2026-12-26_build_1_5.rst (round 2: +25.2 ps estimated; 1,180 wires changed)
rel15         e28c4b4    eco        +0.1         0             +6.6   --       0     77,378 cells      2026-12-26_build_1_5.rst (round 3; met in every view)
rel15         e28c4b4    flops      -0.1         --            +9.1   --       --    77,378 cells      2026-12-26_build_1_5.rst (7,484 flops to RVT; the judge stopped the build)
rel15         05a601c    flops      +0.1         0             +9.1   --       --    77,378 cells      2026-12-26_build_1_5.rst (resumed; 7,455 flops to RVT, 29 swapped back by the guard)
whole_rel15   05a601c    sign-off   +0.06        0             +9.1   --       0     38,349 um2 die    2026-12-26_build_1_5.rst (PASS, 28 passed)
release_rel15 05a601c    release    +0.06        0             +9.1   --       0     38,349 um2 die    2026-12-26_build_1_5.rst (PASS, 29 passed; release 1.2)
dev15         2661770    sign-off   -4.4         --            +6.5   --       0     --                2026-12-26_build_1_5.rst (stages after the ECO on rel14's round 1)
============= ========== ========== ============ ============= ====== ======== ===== ================= =========================================

The die of run ``lead_l2`` is 382.8 x 99.1 um (core 378.4 x 94.8 um, 35,864 um2)
with 76,461 placed cells, 0% SLVT, and 16 scan chains of 470 to 471 flops.
