Blueschist-CPI runs
===================

Each row is one run of the flow on the full design. Slack is at the slow
corner (ss, 1.60 V, 100 C) in the functional mode, with ideal clocks and
placement parasitics, unless the row says otherwise. Hold is at the fast
corner. The records beside this table give the cause and the fix of each run
that decided something.

=====================  ==================  ========  ==========  =========  ==========  =========  ========================  ========================
run                    stage reached       WNS (ns)  TNS (ns)    hold (ns)  overflow    DRC count  area                      record
=====================  ==================  ========  ==========  =========  ==========  =========  ========================  ========================
synth-1                synthesis           --        --          --         --          --         56,387 cells (TAPS 16)    ``2026-12-24-synth.rst``
                                                                                                   51,959 cells (TAPS 8)
place-1                detailed placement  -11.46    -810.52     +0.11      not run     not run    43% of the core at        ``2026-12-24-place.rst``
                                                                                                   floorplan, 45% placed
place-2                detailed placement  -3.74     -346.25     +0.05      not run     not run    43% of the core at        ``2026-12-24-place.rst``
                                                                                                   floorplan, 45% placed
place-3                detailed placement  -1.40     -31.84      not read   0           not run    45% placed                ``2026-12-24-place.rst``
                       (timing-driven)
place-4                detailed placement  -0.25     -0.56       +0.11      not run     not run    73,554 cells,             ``2026-12-25-place.rst``
                       (timing-driven)                                                             45% placed
place-5                detailed placement  -0.42     -3.11       +0.05      not run     not run    73,594 cells,             ``2026-12-25-place.rst``
                       (timing-driven)                                                             45% placed
route-0                detailed routing    -2.33     -37.2       -0.05      0           0          previous netlist          ``2026-12-25-first-pass.rst``
                       (trial), extracted                                                          (place-3)
cts-6                  clock tree          -0.36     -1.73       +0.05      not run     not run    46% placed                ``2026-12-25-first-pass.rst``
route-6                detailed routing,   -1.23     -31.75      -0.29      0           0          frozen netlist            ``2026-12-25-first-pass.rst``
                       global-route RC                                                             (place-5)
final-6                filler, GDS, views  -0.88     -22.25      -0.05      0           0          47% with diodes and       ``2026-12-25-first-pass.rst``
                       and sign-off,                                                               repair
                       extracted
eco-6                  ECO on route-6,     -0.34     -1.19       +0.05      --          0          750 cells changed,        ``2026-12-25-eco.rst``
                       detailed routing,                                                           176 diodes added
                       stopped at the
                       supply check,
                       slack at repair
floorplan-7            floorplan, for the  --        --          --         --          --         73,600 cells              ``2026-12-25-crossings.rst``
                       crossings check
cts-6t                 clock tree, trials  -1.23     -31.55      +0.08      --          --         clk_smp 3.87 to 4.47 ns   ``2026-12-25-clock.rst``
                       (frozen netlist,                                                            at the last trial
                       regions, placed
                       without timing
                       drive)
place-8                detailed placement  -0.39     -2.61       not read   --          --         74,850 cells (RTL         ``2026-12-25-clock.rst``
                       (timing-driven,                                                             cd0190c), 46% placed
                       regions)
cts-8                  clock tree and      -0.41     -2.98       +0.05      --          --         47% with 2,624 shift      ``2026-12-25-clock.rst``
                       shift hold stage                                                            hold buffers
route-8a               global routing,     -1.57     -185.23     -0.13      0 after     --         311 SRAM inputs           ``2026-12-25-route-8.rst``
                       stopped in repair                                    26 extra               buffered, 350 nets on
                       after 90 minutes                                     iterations             the trunk rule
cts-9                  clock tree and      -0.41     -2.98       +0.05      --          --         47%, clk_sys on 64 taps   ``2026-12-25-clock.rst``
                       shift hold stage
route-9                global routing,     -1.25     -129.40     -0.44      0 after     --         as cts-9                  ``2026-12-25-route-10.rst``
                       stopped in                                           38 extra
                       repair_design                                        iterations  
route-10               detailed routing,   -1.39     -121.36     -0.19      0 after     0          7,453 diodes, 0 antenna   ``2026-12-25-route-10.rst``
                       global-route RC                                      38 extra               nets
                                                                            iterations  
eco-10                 ECO repair on       -0.65     -8.89       +0.06      --          67 when    936 cells and 1,375 nets  ``2026-12-25-eco.rst``
                       route-10, stopped                                                stopped    changed
                       in its antenna
                       round's routing
cts-9t1                clock tree, trial   -0.52     -4.62       +0.07      --          --         branch taps near the      ``2026-12-25-cts-9-trials.rst``
                       (4 threads)                                                                 gate, test controller
                                                                                                   beside its multiplexer
eco-11a, eco-11b       ECO on route-10,    --        --          --         --          --         diodes at global route    ``2026-12-25-eco.rst``
                       stopped, DRT-1231                                                           before detailed routing
eco-11                 ECO on route-10,    --        --          --         --          67 when    round's cells held        ``2026-12-25-eco.rst``
                       antenna round                                                    stopped
                       stalled again
cts-10                 clock tree, in the  -0.52     -4.62       +0.05      --          --         branch taps near the      ``2026-12-25-route-11.rst``
                       flow                                                                        gate (cts-9t1)
route-11               detailed routing,   -1.53     -248.00     -0.46      0 after     0          7,194 + 283 diodes, 0     ``2026-12-25-route-11.rst``
                       global-route RC                                      40 extra               antenna nets
                                                                            iterations  
route-12               global routing,     --        --          --         overflow    --         clock nets on met3 and    ``2026-12-25-route-11.rst``
                       stopped                                              left                   met4 only
eco-12                 tap balance on      --        --          --         --          541 when   283 pads added, 1         ``2026-12-25-eco.rst``
                       route-11, routing                                                stopped    removed
                       stalled
eco-13                 ECO repair on       -0.84     -20.46      +0.05      --          about      1,025 cells and 1,467     ``2026-12-25-eco.rst``
                       route-11, in-                                                    6,200      nets changed
                       session retry                                                    when
                                                                                        stopped
                       stalled
eco-14                 ECO routing of      --        --          --         --          0          115 + 26 diodes, 0        ``2026-12-25-eco.rst``
                       eco-13 again                                                                antenna nets
final-14               filler, GDS,        -2.38     -124.70     -0.12      0           0          47% with filler and       ``2026-12-26-final-14.rst``
                       views, sign-off,                                                            diodes
                       extracted
eco-15a                ECO repair, func    -1.95     -17.1       +0.05      --          --         a gate clone took the     ``2026-12-26-eco-15.rst``
                       session, stopped                                                            worst slack from -0.875
                                                                                                   ns
eco-15                 ECO on route-11,    -0.88     -15.49      +0.05      --          0          1,034 cells and 1,437     ``2026-12-26-eco-15.rst``
                       placement estimate                                                          nets changed, 33 nets
                       under the                                                                   renewed, 12 trunk nets
                       extraction                                                                  rerouted
final-15               filler, extracted   -1.30     -42.54      -0.10      0           0          2 antenna nets left       ``2026-12-26-eco-15.rst``
eco-16                 antenna stage on    --        --          --         --          0          11 diodes, 1 trunk net    ``2026-12-26-eco-15.rst``
                       eco-15                                                                      rerouted, 0 antenna nets
final-16               filler, GDS,        -1.35     -41.76      -0.05      0           0          47% with filler and       ``2026-12-26-eco-15.rst``
                       views, sign-off,                                                            diodes
                       extracted
trunk-17               long clock nets     -1.23     -24.17      +0.05      --          0          225 clock nets renewed    ``2026-12-26-eco-17.rst``
                       routed anew on                                                              on met3 and met4, 184
                       eco-16, extracted                                                           diodes
eco-17                 second repair       -0.46     -7.01       +0.05      --          0          189 cells and 420 nets    ``2026-12-26-eco-17.rst``
                       round at ss, tt                                                             changed, 31 diodes
                       and ff, slack at
                       repair
final-17               filler, GDS,        -0.76     -13.83      +0.05      0           0          47% with filler and       ``2026-12-26-eco-17.rst``
                       views, sign-off,                                                            diodes
                       extracted
duty-18                clkinv_16 root      -0.78     -11.82      -0.08      --          0          130 cells placed and 259  ``2026-12-26-duty-18.rst``
                       and taps on                                                                 nets renewed, 2 antenna
                       eco-17, final                                                               rounds
                       stage's extraction
hold-18                hold repair at ss,  -0.78     -11.82      +0.05      --          0          5 hold buffers, 18 cells  ``2026-12-26-duty-18.rst``
                       tt and ff on                                                                and 54 nets changed
                       duty-18, slack at
                       repair
final-18               filler, GDS,        -0.77     -16.04      +0.05      0           0          47% with filler and       ``2026-12-26-duty-18.rst``
                       views, sign-off,                                                            diodes
                       extracted
clock-19               duty, clock slew    --        --          --         --          0          399 cells placed, 577     ``2026-12-26-clock-19.rst``
                       and two tap                                                                 nets renewed, 2 antenna
                       balances on eco-17                                                          rounds; clk_smp 4.69 ns,
                                                                                                   skew 0.63 ns
balance-19             tap balance on      -1.00     -16.49      +0.01      --          0          28 pads added, 8          ``2026-12-26-clock-19.rst``
                       clock-19's                                                                  removed; clk_smp skew
                       extraction,                                                                 0.46 ns, clk_sys 0.42 ns
                       extracted
hold-19                hold repair at ss,  -1.00     -16.49      +0.06      --          0          8 shift endpoints; 28     ``2026-12-26-clock-19.rst``
                       tt and ff on                                                                cells and 79 nets
                       balance-19, slack                                                           changed
                       at repair
final-19               filler, GDS,        -1.00     -16.48      +0.06      0           0          47% with filler and       ``2026-12-26-clock-19.rst``
                       views, sign-off,                                                            diodes
                       extracted
place-20               detailed placement  -2.19     -66.51      not read   --          --         75,787 cells (RTL         ``2026-12-27-closure-21.rst``
                       (timing-driven,                                                             d665ffb), 47%; read
                       own wire values)                                                            capture at the pins
cts-20t1 to t9         clock-tree stage    --        --          --         --          --         new clock structure;      ``2026-12-27-closure-21.rst``
                       trials on                                                                   clk_smp 4.25 ns, clk_sys
                       final-19's                                                                  3.30 ns at t9 (clock
                       placement                                                                   script)
place-21               detailed placement  -0.58     -2.66       not read   --          --         74,915 cells (RTL         ``2026-12-27-closure-21.rst``
                       (timing-driven)                                                             1328677), 47%
cts-21                 clock-tree stage,   -0.40     -2.10       +0.05      --          --         clk_smp 4.58 ns, clk_sys  ``2026-12-27-closure-21.rst``
                       propagated clocks                                                           3.40 ns, clk_reg 3.88 ns
cts-21b                clock-tree stage,   --        --          --         --          --         clk_reg tree of 16        ``2026-12-27-closure-21.rst``
                       trial                                                                       groups: clk_reg 3.61 ns
route-21               global routing,     --        --          --         not         --         320 SRAM inputs           ``2026-12-27-closure-21.rst``
                       stopped at extra                                     cleared                buffered
                       iteration 75
route-21p              global routing      -2.36     -266.27     -0.40      6,174       --         clock trunks on met3 and  ``2026-12-27-closure-21.rst``
                       probe, 12 extra                                      after 12               met4 only
                       iterations,                                          iterations
                       global-route RC
place-22a              detailed placement  -3.31     -130.92     not read   --          --         1.43 mm2 region; 5.70     ``2026-12-27-closure-22.rst``
                       (timing-driven),                                                            m legalised HPWL
                       region to the
                       north edge
place-22b              as 22a, with        -2.98     -137.30     not read   --          --         5.41 m legalised HPWL     ``2026-12-27-closure-22.rst``
                       routability-driven
                       placement; its
                       clock-tree stage
                       -2.41 ns
route-22e              global routing on   --        --          --         378 after   --         cts-21 tree               ``2026-12-27-closure-22.rst``
                       place-21, met2 0.2                                   100
route-22f              as 22e, met4 0.0    --        --          --         298 after   --         cts-21 tree               ``2026-12-27-closure-22.rst``
                                                                            100
place-22c              detailed placement  -0.61     -3.06       not read   --          --         1.19 mm2 region; 4.22     ``2026-12-27-closure-22.rst``
                       (timing-driven),                                                            m legalised HPWL
                       macros 100.28 um
                       east, region to
                       x 700 um
cts-22c                clock-tree stage,   -0.73     -5.82       +0.05      --          --         clk_smp 4.47 ns (stage    ``2026-12-27-closure-22.rst``
                       propagated clocks                                                           report, latest sink)
route-22c              global routing,     -2.22     -71.06      -0.18      0 after 19  --         clk_smp 5.44 ns, skew     ``2026-12-27-closure-22.rst``
                       global-route RC                                                             1.19 ns (clock script)
route-22d              global routing and  -1.96     -77.78      -0.07      0 after 19  --         clk_smp 4.98 / 0.62 ns,   ``2026-12-27-closure-22.rst``
                       the tap balance at                                                          clk_sys 3.49 / 0.43 ns
                       global route,
                       global-route RC
eco-test               ECO stage on        --        --          --         --          0 after    37 antenna nets left      ``2026-12-27-closure-22.rst``
                       release 1.3's                                                    reroute    for eco_antenna
                       routed database
route-22h              clock-tree stage    --        --          --         0           --         one clk_smp tap 1.3 ns    ``2026-12-27-closure-22.rst``
                       with split                                                                  late on a detoured
                       branches, global                                                            net; taps padded to
                       routing and                                                                 6.14-6.43 ns
                       balance (trial,
                       not kept)
place-22e              as 22c, timing-     -1.89     -93.49      not read   --          --         3.21 m legalised HPWL;    ``2026-12-27-closure-22.rst``
                       driven rounds'                                                              86 minutes
                       changes not kept
cts-22e                clock-tree stage,   -1.53     -24.43      +0.06      --          --         clk_smp 4.24, clk_reg     ``2026-12-27-closure-22.rst``
                       propagated clocks                                                           2.65 ns (stage report)
route-22j              global routing and  -2.07     -106.49     -0.05      0 after 19  --         clk_smp 4.47 / 0.53 ns;   ``2026-12-27-closure-22.rst``
                       the tap balance at                                                          clk_sys, clk_reg, slew
                       global route,                                                               pass (clock script)
                       global-route RC
route-22k              as route-22d with   -2.57     -76.87      -0.23      0           --         clk_smp 5.32 / 0.96 ns,   ``2026-12-27-closure-22.rst``
                       clock nets on met1                                                          slew 1.08 ns
                       to met4 (trial)
place-23a              as 22e, corners     -2.34     -64.05      not read   --          --         3.29 m legalised HPWL;    ``2026-12-27-closure-23.rst``
                       blocked, steps                                                              89 minutes
                       redrawn (1.33 mm2)
cts-23a                clock-tree stage,   -1.28     -19.86      +0.04      --          --         clk_smp 4.29 ns (stage    ``2026-12-27-closure-23.rst``
                       propagated clocks                                                           report, latest sink)
gr-repair-22j          repair at global    -0.46     -1.25       -0.05      --          --         3 minutes at four         ``2026-12-27-closure-23.rst``
                       route on route-22j                                                          threads
                       (trial),
                       global-route RC
route-23a              global routing,     -0.19     -0.74       -0.03      0           --         clk_smp 4.69 / 0.64 ns    ``2026-12-27-closure-23.rst``
                       balance and                                                                 (fail); clk_sys,
                       repair, global-                                                             clk_reg, slew pass
                       route RC                                                                    (clock script)
route-23b              as 23a, macro taps  -0.19     -0.74       -0.03      0 after 9   --         clk_smp 4.56 / 0.51 ns    ``2026-12-27-closure-23.rst``
                       in the balance at                                                           (insertion fails);
                       global route                                                                other figures pass
route-22r              detailed routing    -0.18     -0.29       -0.00      0           0          6,584 s at six threads    ``2026-12-27-closure-23.rst``
                       of gr-repair-22j                                                            with three antenna
                       (measurement),                                                              rounds
                       extracted
final-22r              route-22r with the  -0.06     -0.13       +0.05      0           0          sign-off without the      ``2026-12-27-closure-23.rst``
                       ECO and the final                                                           function and project
                       stage (trial),                                                              groups: open slack and
                       extracted                                                                   electrical, clocks pass
final-23b              route-23b routed,   +0.00     0.00        +0.05      0           0          2 slew pins (0.79 ns);    ``2026-12-27-closure-23.rst``
                       ECO and final                                                               clk_smp 4.44 / 0.48 ns
                       stage (trial),                                                              (insertion fails)
                       extracted
place-24               detailed placement  -0.44     -2.60       not read   --          --         3.38 m legalised HPWL;    ``2026-12-28-closure-24.rst``
                       (make, fourth                                                               97 minutes
                       freeze)
cts-24                 clock-tree stage,   +0.03     0.00        +0.05      --          --         clk_smp 4.38 ns (stage    ``2026-12-28-closure-24.rst``
                       propagated clocks                                                           report, latest sink)
route-global-24        global routing,     -0.01     -0.01       -0.08      0           --         clk_smp 4.43 / 0.48 ns    ``2026-12-28-closure-24.rst``
                       balance and                                                                 (insertion fails);
                       repair, global-                                                             other figures pass
                       route RC                                                                    (clock script)
route-24               detailed routing,   -0.07     -0.33       -0.01      0           0          4,642 s at 14 threads,    ``2026-12-28-closure-24.rst``
                       extracted                                                                   two antenna rounds
cpi-24                 ECO and final       +0.07     0.00        +0.05      0           0          48%; clk_smp 4.47 /       ``2026-12-28-closure-24.rst``
                       stage (make),                                                               0.55 ns (insertion
                       extracted                                                                   fails); sign-off
                                                                                                   FAIL (rtl)
place-25               detailed placement  -0.96     -46.21      not read   --          --         3.59 m legalised HPWL;    ``2026-12-28-closure-25.rst``
                       (make, fifth                                                                74,706 cells; 74
                       freeze before                                                               minutes
                       b0cd28c)
cts-25                 clock-tree stage,   -0.33     -1.10       +0.05      --          --         clk_smp 4.36 ns, skew     ``2026-12-28-closure-25.rst``
                       propagated clocks                                                           0.61 ns (stage report)
route-global-25        global routing,     -0.40     -2.55       -0.69      0           --         clk_smp skew 1.20 ns,     ``2026-12-28-closure-25.rst``
                       balance and                                                                 clock slew 2.02 ns
                       repair, global-                                                             (clock script): branch
                       route RC                                                                    nets detoured
route-25               detailed routing,   -0.23     -0.57       -0.33      0           not read   5,449 s at 14 threads;    ``2026-12-28-closure-25.rst``
                       extracted; ECO                                                              no final database
                       stopped at its
                       placement check
cpi-26                 global routing,     -0.19     not read    -0.10      0           --         4,775 s placement;        ``2026-12-29-closure-26.rst``
                       balance and                                                                 RTL with the
                       repair, global-                                                             ce0e820 regression
                       route RC (trial,
                       4f8f9a7)
cpi-27                 ECO and final       +0.13     0.00        +0.06      0           0          48%; clk_smp 4.65 /       ``2026-12-29-closure-26.rst``
                       (make, sixth                                                                0.54 ns; sign-off
                       freeze)                                                                     failed clocks (tt
                                                                                                   slew) and crossings
place-28               detailed placement  -1.18     -88.87      not read   --          --         74,839 cells; 71          ``2026-12-29-closure-26.rst``
                       (make, seventh                                                              minutes
                       freeze)
cts-28                 clock-tree stage,   -0.35     -0.68       +0.04      --          --         clk_smp 4.30 ns (stage    ``2026-12-29-closure-26.rst``
                       propagated clocks                                                           report, latest sink)
route-global-28        global routing,     -0.03     -0.07       +0.03      0           --         clk_smp 4.475 / 0.497     ``2026-12-29-closure-26.rst``
                       balance and                                                                 ns, clk_sys 3.40 /
                       repair, global-                                                             0.41 ns (clock script)
                       route RC
route-28               detailed routing,   +0.03     0.00        +0.05      0           0          3,022 s at 14 threads     ``2026-12-29-closure-26.rst``
                       extracted
cpi-28                 ECO, scan swap      +0.03     0.00        +0.06      0           0          48%; clk_smp 4.43 /       ``2026-12-29-closure-26.rst``
                       and final stage                                                             0.49 ns (insertion
                       (make), extracted                                                           fails); sign-off
                                                                                                   PASS
=====================  ==================  ========  ==========  =========  ==========  =========  ========================  ========================
