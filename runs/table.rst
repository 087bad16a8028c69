==================================
Runs of the attribute setup block
==================================

Each run that decided something is listed below, newest last. Slacks are at
SS in the functional mode. The area is the standard-cell area without the
macros (9,113 um2 in release 1.x, 10,517.6 um2 in release 2.0), taps
included after placement. A dash marks a figure that
the run does not give.

=================  ==============  ======================================  ===========  ========  =========  ==========  ===  ==========  =============
Run                Commit          Stage reached                           WNS (ps)     TNS (ps)  Hold (ps)  Over-       DRC  Area (um2)  Record
                                                                                                             flow
=================  ==============  ======================================  ===========  ========  =========  ==========  ===  ==========  =============
synth-medium       before 6ee2236  synthesis                               -108 (est.)  -         -          -           -    -           synthesis.rst
synth-lanes4       6ee2236         synthesis                               +3 (est.)    -         -          -           -    13,128.9    synthesis.rst
synth-lanes5       6ee2236         synthesis                               +4 (est.)    -         -          -           -    13,392.6    synthesis.rst
place-medium       before 6ee2236  placement                               -156.5       -36,680   -          -           -    -           placement.rst
place-repair       before 6ee2236  placement                               -61.2        -5,944    -          -           -    -           placement.rst
place              6ee2236         placement                               +43.3        0         -          0.099 (gp)  -    16,224      placement.rst
route-lvt          before a65d8b3  detailed route                          +16.4        0         +0.1 (FF)  31          12   -           route.rst
route-reorder      before a65d8b3  global route                            -            -         -          34,734      -    -           route.rst
route              a65d8b3         GDS                                     +15.0        0         +2.0 (FF)  344         0    18,442      route.rst
route-chains       0a3d8c9         GDS                                     +14.2        0         +3.7 (FF)  8           0    -           route.rst
signoff-full1      a65d8b3         sign-off                                -            -         -          -           -    -           signoff.rst
signoff-full3      0a3d8c9         sign-off                                +21.3        0         +2.1 (FF)  -           0    17,962      signoff.rst
signoff-full4      0a3d8c9         SIGNOFF PASS                            +21.3        0         +2.1 (FF)  -           0    17,962      signoff.rst
route-clones       before b1a66b4  GDS                                     +10.4        0         +5.7 (FF)  -           0    -           hold.rst
route-closure      b1a66b4         GDS                                     +14.5        0         +5.9 (FF)  1           0    -           hold.rst
grid-study         0a3d8c9         drop analysis                           -            -         -          -           -    -           grid.rst
ci-1               bdf2c43         CI, failed at equivalence               -            -         -          -           -    -           signoff.rst
signoff-clean      9998099         sign-off, failed electrical and record  +20.8        0         +6.3 (FF)  -           0    18,020      signoff.rst
route-slew         223b879         GDS                                     +14.6        0         +5.9 (FF)  1           0    -           signoff.rst
ci-2               7d3488b         CI, failed at the floorplan check       -            -         -          -           -    -           signoff.rst
ci-3               890c760         CI passed                               -            -         -          -           -    -           signoff.rst
bench-lat          f4c9372         bench                                   -            -         -          -           -    -           function.rst
signoff-record     42351f1         SIGNOFF PASS                            +20.8        0         +6.3 (FF)  -           0    18,020      signoff.rst
ci-4               c8316f6         CI passed                               -            -         -          -           -    -           signoff.rst
release-1.0        c8316f6         SIGNOFF PASS, release bars              +20.8        0         +6.3 (FF)  -           0    18,020      signoff.rst, stages.rst
release-1.0b       c8316f6         SIGNOFF PASS, release bars, lock        +20.8        0         +6.3 (FF)  -           0    18,020      signoff.rst
route-group16      26d1991         GDS                                     +19.2        0         +3.9 (FF)  27          0    -           clock_power.rst
ci-5               4e46a8e         CI passed                               -            -         -          -           -    -           signoff.rst
route-missed       cc17632         GDS, sign-off electrical failed         +25.2        0         +2.2 (FF)  27          0    -           clock_power.rst
signoff-test-mode  3e4faef         sign-off slack, electrical, clocks      +35.5        0         +1.0 (FF)  -           -    -           signoff.rst
route-pins         57fc678         GDS                                     +11.7        0         +2.2 (FF)  78          0    -           clock_power.rst
signoff-1.1        1e8369c         SIGNOFF PASS                            +19.6        0         +1.8 (FF)  -           0    18,069      signoff.rst
route-ends         9baf1bd         GDS                                     +19.0        0         +2.1 (FF)  73          -    -           clock_power.rst
signoff-ends       3dcfaec         sign-off, stopped after electrical      -            -         -          -           -    -           signoff.rst
                                   failed
route-ports        7c7cd29         GDS                                     +15.0        0         +2.5 (FF)  47          0    -           clock_power.rst
signoff-ports      7c7cd29         sign-off, stopped after electrical      -            -         -          -           -    -           signoff.rst
                                   and rebuilt failed
route-final        6defad8         GDS                                     +9.6         0         +2.2 (FF)  36          0    -           clock_power.rst
signoff-final      6defad8         SIGNOFF PASS                            +20.6        0         +2.4 (FF)  -           0    18,087      signoff.rst
ci-6               cbfa5a6         CI passed                               -            -         -          -           -    -           signoff.rst
ci-7               c1eaf03         CI passed                               -            -         -          -           -    -           signoff.rst
release-1.1        c1eaf03         SIGNOFF PASS, release bars, lock        +20.6        0         +2.4 (FF)  -           0    18,087      signoff.rst, clock_power.rst
route-r12a         6222771         GDS, sign-off hold missed -1.6 ps       +3.3         0         +2.1 (FF)  -           0    -           spares.rst, hold.rst
route-r12b         before a25cea0  GDS, sign-off electrical failed         +17.2        0         +5.0 (FF)  -           0    -           spares.rst, hold.rst
route-r12c         a25cea0         GDS                                     +14.9        0         +5.1 (FF)  -           0    -           spares.rst, hold.rst
route-r12d         before 8047781  GDS                                     +20.1        0         +5.1 (FF)  -           0    -           spares.rst, hold.rst
route-r12e         before 8047781  GDS, sign-off stopped at the netlist    +20.0        0         +5.2 (FF)  -           0    -           spares.rst, hold.rst
route-r12g         before 237fc7f  GDS, scan chain end 64.7 um             -            -         -          -           -    -           spares.rst
route-r12h         237fc7f         GDS                                     +6.9         0         +5.2 (FF)  -           0    -           spares.rst, hold.rst
signoff-r12h       237fc7f         SIGNOFF PASS, floorplan check failed    +19.6        0         +4.6 (FF)  -           0    18,425      spares.rst
route-r12i         not committed   GDS                                     +27.2        0         +5.1 (FF)  -           0    -           spares.rst, hold.rst
route-r12j         e9364e5         GDS, sign-off stopped at the netlist    +24.0        0         +5.1 (FF)  -           0    -           spares.rst
route-r12k         523156d         GDS                                     +24.0        0         +5.1 (FF)  34          0    -           spares.rst, hold.rst
signoff-r12k       523156d         SIGNOFF PASS                            +31.1        0         +4.9 (FF)  -           0    18,164      signoff.rst
ci-12              c338eb3         CI, failed at the spare check           -            -         -          -           -    -           signoff.rst
release-1.2a       c338eb3         sign-off, stopped by the memory limit   -            -         -          -           -    -           signoff.rst, eco1.rst
eco1-r12k          b7f2c6e         ECO on the spares, GDS                  +24.0        0         +5.1 (FF)  -           0    -           eco1.rst
signoff-eco1       b7f2c6e         sign-off, frozen failed, stopped        -            -         -          -           -    -           eco1.rst
signoff-eco2       before b9fa820  sign-off, equiv undecided               +31.1        0         +4.9 (FF)  -           0    18,164      eco1.rst
signoff-equiv      b9fa820         equiv alone, passed                     -            -         -          -           -    -           eco1.rst
release-1.2        c338eb3         SIGNOFF PASS, release bars, lock        +31.1        0         +4.9 (FF)  -           0    18,164      signoff.rst
ci-13              5c1faba         CI passed                               -            -         -          -           -    -           signoff.rst
release-1.3        5c1faba         SIGNOFF PASS, release bars, lock,       +31.1        0         +4.9 (FF)  -           0    18,164      signoff.rst, eco1.rst
                                   both configurations
fold-bench         eee0c40         testbench on the folded RTL             -            -         -          -           -    -           release20.rst
synth-r20          f7627de         synthesis, 4 and 5 lanes                0 (est.)     -         -          -           -    5,553.4     release20.rst
func-r20           f7627de         testbench, coverage, mutants            -            -         -          -           -    -           release20.rst
s20a               eee0c40         GDS, 1.x outline                        +27.4        0         -          -           -    -           spares.rst
s20b               before 2b8641e  GDS, 1.x outline                        -3.3         -         -          -           -    -           spares.rst
route-r20a         54f2d55         GDS                                     +24.7        0         +5.1 (FF)  -           0    -           release20.rst
signoff-r20a       fd697ba         sign-off, structure and record failed   +30.8        0         +3.8 (FF)  -           0    6,955.0     signoff.rst
signoff-r20b       b21d53b         SIGNOFF PASS, baseline recorded         +30.8        0         +3.8 (FF)  -           0    6,955.0     signoff.rst
ci-14              d2d20f2         CI passed                               -            -         -          -           -    -           signoff.rst
release-2.0        080fb57         SIGNOFF PASS, release bars, lock        +30.8        0         +3.8 (FF)  -           0    6,955.0     signoff.rst
gate-measure       f0c69fc         gate check, measuring mode              -            -         -          -           -    -           release21.rst
func-r21           68d6f64         testbench, coverage, mutants            -            -         -          -           -    -           release21.rst
route-r21a         2931071         GDS, macro lead or skew missed          -            -         -          -           -    -           release21.rst
route-r21b         561d6d8         GDS, macro lead or skew missed          -            -         -          -           -    -           release21.rst
route-r21c         c962a33         GDS, macro lead or skew missed          -            -         -          -           -    -           release21.rst
route-r21d         3c2679b         GDS, skew missed                        -            -         -          -           -    -           release21.rst
route-r21e         0646027         GDS                                     -            -         -          -           -    -           release21.rst
route-r21f         8e6a657         GDS, macro lead or skew missed          -            -         -          -           -    -           release21.rst
route-r21g         1521fc8         GDS, macro lead or skew missed          -            -         -          -           -    -           release21.rst
route-r21h         f4e8ddc         GDS, macro lead or skew missed          -            -         -          -           -    -           release21.rst
route-r21i         99c5a83         GDS, macro lead or skew missed          -            -         -          -           -    -           release21.rst
route-r21j         d5a39fd         GDS                                     -            -         -          -           -    -           release21.rst
route-r21k         3c63775         GDS, bank 6 lead 0.1 ps short           -            -         -          -           -    -           release21.rst
signoff-r21a       d5a39fd         SIGNOFF PASS, spare check failed        -            -         -          -           -    -           release21.rst
route-r21l         23b940d         GDS                                     +35.3        0         +5.1 (FF)  -           -    -           release21.rst
signoff-r21b       23b940d         SIGNOFF PASS, SLVT check failed         -            -         -          -           -    -           release21.rst
route-r21m         6838344         GDS                                     +35.3        0         +5.1 (FF)  -           -    -           release21.rst
signoff-r21c       6838344         SIGNOFF PASS, hold FF under 2.0's       +45.5        0         +3.5 (FF)  -           0    6,863.9     release21.rst
route-r21n         f4240a6         GDS                                     +35.3        0         +7.1 (FF)  -           -    -           release21.rst
ci-15              3a8da33         CI passed                               -            -         -          -           -    -           signoff.rst
signoff-r21d       f4240a6         SIGNOFF PASS, baseline recorded         +45.5        0         +5.2 (FF)  -           0    6,865.0     signoff.rst
release-2.1        4a4ad63         SIGNOFF PASS, release bars, lock        +45.5        0         +5.2 (FF)  -           0    6,865.0     signoff.rst
meas-r21-893       f582ed8         route-r21n timed at 893 ps              -14.7        -338.0    -          -           -    -           release22.rst
synth-893          c24f491         synthesis at 893 ps                     +2 (est.)    -         -          -           -    -           release22.rst
route-r22a         c24f491         GDS, scan check failed                  +13.8        0         +7.1 (FF)  -           -    -           release22.rst
route-r22b         bb0b21a         GDS, banks 3, 4 lead short              +32.8        0         +7.1 (FF)  -           -    -           release22.rst
signoff-r22a       4409e17         SIGNOFF FAIL, rebuilt and record only   +39.2        0         +6.6 (FF)  -           0    7,076.3     release22.rst
power-943-r22b     4409e17         power at 943 ps, 75.42 mW               -            -         -          -           -    -           release22.rst
route-r22c         9b955f3         tree step, bank 6 without a tap row     -            -         -          -           -    -           release22.rst
route-r22d         64a2268         GDS                                     +22.9        0         +7.1 (FF)  -           -    -           release22.rst
signoff-r22b       3c9f877         SIGNOFF PASS, baseline recorded         +29.2        0         +6.7 (FF)  -           0    7,030.4     signoff.rst
power-943-r22d     3c9f877         power at 943 ps, 75.42 mW               -            -         -          -           -    -           release22.rst
synth-lanes5-893   546865e         synthesis, LANES 5, at 893 ps           +1 (est.)    -         -          -           -    -           release22.rst
ci-16              3b1f5af         CI passed                               -            -         -          -           -    -           signoff.rst
release-2.2        3b1f5af         SIGNOFF PASS, release bars, lock        +29.2        0         +6.7 (FF)  -           0    7,030.4     signoff.rst
route-leads-a      61b0860         GDS, 2:1, DEF equal to route-r22d       +22.9        0         +7.1 (FF)  -           -    -           leads.rst
hold-trace-r22d    21964ed         hold cells traced by register pair      -            -         -          -           -    -           hold.rst
square-a           2d4632b         global route, square candidate a        +29.1        0         -          15 tracks   -    -           release30.rst
square-b           a698ff5         global route, square candidate b        +18.9        0         -          4 tracks    -    -           release30.rst
route-t30          446fb70         GDS, 2:1, DEF equal to route-r22d       +22.9        0         +7.1 (FF)  -           -    -           release30.rst
route-s30a         446fb70         GDS, square, scan check failed          +24.1        0         +6.8 (FF)  -           -    -           release30.rst
route-s30b         578582a         checks of route-s30a, limit 51.4 um     +24.1        0         +6.8 (FF)  -           -    -           release30.rst
route-s30c         139179b         route step, SLVT swap short (31.0%)     -            -         -          -           -    -           release30.rst
route-s30d         9ec1462         GDS, square, DEF equal to route-s30a    +24.1        0         +6.8 (FF)  -           -    -           release30.rst
signoff-t30        bbf0f13         SIGNOFF PASS, 2:1, record unchanged     +29.2        0         +6.7 (FF)  -           0    7,030.4     release30.rst
signoff-s30d       9ec1462         SIGNOFF PASS, square, record written    +32.3        0         +6.6 (FF)  -           0    7,092.4     release30.rst
ir-feeds-s30d      fbc579e         drop at 80 um feeds, square, 6.97 mV    -            -         -          -           -    -           release30.rst
power-943-s30d     fbc579e         power at 943 ps, square, 75.94 mW       -            -         -          -           -    -           release30.rst
ir-feeds-t30       fbc579e         drop at 80 um feeds, 2:1, 8.14 mV       -            -         -          -           -    -           release30.rst
ci-17              09cc12d         CI passed, both outlines, 380 s         -            -         -          -           -    -           release30.rst
release-3.0a       09cc12d         stopped in the 2:1 layout (make -j)     -            -         -          -           -    -           release30.rst
ci-18              4879c98         CI passed, both outlines, 355 s         -            -         -          -           -    -           release30.rst
release-3.0        4879c98         SIGNOFF PASS both, release bars, lock   +29.2/+32.3  0         +6.7/+6.6  -           0    -           release30.rst
eco2-s31a          uncommitted     ECO, square, first synthesis: box       -238.7       -         -          -           -    -           eco2.rst
                                   paths before repair, route stopped
signoff-s31a       2e84a4f         FAIL: bench not yet patched, equiv,     +39.6        0         +6.7 (FF)  -           0    7,188.4     eco2.rst
                                   port buffer (discovery run)
signoff-t31a       8a4c238         FAIL: one V1.S.3 at a clock joint       +20.7        0         +5.3 (FF)  -           1    7,129.0     eco2.rst
signoff-s31b       8a4c238         SIGNOFF PASS, superseded (joints)       +39.5        0         +6.0 (FF)  -           0    7,188.1     eco2.rst
signoff-t31b       bf4e9eb         stopped: spare reach of cull_small      -            -         -          -           -    -           eco2.rst
signoff-s31c       bf4e9eb         stopped with signoff-t31b               -            -         -          -           -    -           eco2.rst
eco2-t31c          cf928d4         ECO 2, 2:1, 992 cells added, none moved +22.0        0         +6.7 (FF)  -           0    7,127.4     eco2.rst
eco2-s31d          cf928d4         ECO 2, square, 971 added, none moved    +21.3        0         +6.7 (FF)  -           0    7,188.1     eco2.rst
signoff-t31c       b64ec92         SIGNOFF PASS, 2:1 ECO, record written   +28.9        0         +6.7 (FF)  -           0    7,127.4     eco2.rst
signoff-s31d       b64ec92         SIGNOFF PASS, square ECO, record        +21.1        0         +6.7 (FF)  -           0    7,188.1     eco2.rst
                                   written
power-943-t31c     b64ec92         power at 943 ps, 2:1 ECO, 75.60 mW     -            -         -          -           -    -           eco2.rst
power-943-s31d     b64ec92         power at 943 ps, square ECO, 76.12 mW  -            -         -          -           -    -           eco2.rst
ir-feeds-t31c      b64ec92         drop at 80 um feeds, 2:1 ECO, 8.14 mV   -            -         -          -           -    -           eco2.rst
ir-feeds-s31d      b64ec92         drop at 80 um feeds, square ECO, 6.97   -            -         -          -           -    -           eco2.rst
                                   mV
release-3.1a       66a1d6b         stopped: two layout makes on one stamp  -            -         -          -           -    -           eco2.rst
ci-19              bbdfd62         CI passed, both outlines and ECO 2,     -            -         -          -           -    -           eco2.rst
                                   18.4 min beside a sign-off run
release-3.1        d0f5f77         SIGNOFF PASS both ECOs, release bars,   +28.9/+21.1  0         +6.7/+6.7  -           0    -           eco2.rst
                                   lock, 52.4 min
present-t31        d0f5f77         stage report with A and A+6 on          +22.0        -         -          -           -    -           release32.rst
                                   eco2-t31c: A+6 short, 364.8 ps used
present-s31        d0f5f77         the same on eco2-s31d: A+6 short,       +34.5        -         -          -           -    -           release32.rst
                                   257.5 ps used
func-a6a           3269e0b         locked bench, coverage, mutants on the  -            -         -          -           -    -           release32.rst
                                   determinant over A+3 to A+6: pass
route-t32a         3269e0b         tree step, 2:1: no tap row for          -            -         -          -           -    -           release32.rst
                                   record_high, bank 6, position 1
route-s32a         3269e0b         GDS, square, 14 of 14 stages            +39.4        0         +7.1 (FF)  19          -    -           release32.rst
route-t32b         379c7fb         tree step: no row for bank 6,           -            -         -          -           -    -           release32.rst
                                   position 1 (needs derived alone)
route-t32c         uncommitted     tree step: rows below the root, bank 4  -            -         -          -           -    -           release32.rst
                                   between its rows
route-t32d         6689e6c         GDS, 2:1, bank inputs 135 hold cells    +26.1        0         +5.8 (FF)  3           -    -           release32.rst
eco2-s32a          83fcae9         ECO 2, square, 985 cells added          +38.7        0         +7.6 (FF)  -           0    -           release32.rst
signoff-s32a       5d305a8         SIGNOFF PASS, square ECO, record        +47.3        0         +6.0 (FF)  -           0    7,262.9     release32.rst
                                   written, 20 of 20 project checks
route-t32e         4953c5d         GDS, 2:1, bank floors, 14 of 14 stages  +32.9        0         +7.1 (FF)  3           -    -           release32.rst
eco2-t32e          4953c5d         ECO 2, 2:1                              +28.4        0         +6.3 (FF)  -           0    -           release32.rst
signoff-t32e       33fc131         FAIL: slew 368.2 ps at one chain link   +28.4        0         -          -           -    -           release32.rst
                                   of a new flip-flop (stopped)
eco2-t32f          50bf414         ECO 2, 2:1, slew repair of ECO nets     +28.5        0         +6.3 (FF)  -           0    -           release32.rst
power-943-s32a     50bf414         power at 943 ps, square ECO, 76.32 mW   -            -         -          -           -    -           release32.rst
signoff-t32f       50bf414         SIGNOFF PASS, 2:1 ECO, record written,  +40.6        0         +6.3 (FF)  -           0    7,089.8     release32.rst
                                   20 of 20 project checks
power-943-t32f     50bf414         power at 943 ps, 2:1 ECO, 76.00 mW      -            -         -          -           -    -           release32.rst
ir-feeds-s32a      50bf414         drop at 80 um feeds, square ECO, 6.14   -            -         -          -           -    -           release32.rst
                                   and 6.58 mV
ir-feeds-t32f      50bf414         drop at 80 um feeds, 2:1 ECO, 9.70 and  -            -         -          -           -    -           release32.rst
                                   9.58 mV
ci-20              2a5e88c         CI passed, both outlines and ECO 2,     -            -         -          -           -    -           release32.rst
                                   13.8 min beside the release run
release-3.2        2a5e88c         SIGNOFF PASS both ECOs, release bars,   +40.6/+47.3  0         +6.3/+6.0  -           0    -           release32.rst
                                   lock, record, 41 min
=================  ==============  ======================================  ===========  ========  =========  ==========  ===  ==========  =============
