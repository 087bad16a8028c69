==================================
Runs of the attribute setup block
==================================

Each run that decided something is listed below, newest last. Slacks are at
SS in the functional mode. The area is the standard-cell area without the
macros (9,113 um2), taps included after placement. A dash marks a figure that
the run does not give.

===============  ===========  ===========  ========  ========  ========  =====  ======  ==========  =======================
Run              Commit       Stage        WNS (ps)  TNS (ps)  Hold      Over-  DRC     Area (um2)  Record
                              reached                                    flow
===============  ===========  ===========  ========  ========  ========  =====  ======  ==========  =======================
synth-medium     before       synthesis    -108      -         -         -      -       -           synthesis.rst
                 6ee2236                   (est.)
synth-lanes4     6ee2236      synthesis    +3 (est.) -         -         -      -       13,128.9    synthesis.rst
synth-lanes5     6ee2236      synthesis    +4 (est.) -         -         -      -       13,392.6    synthesis.rst
place-medium     before       placement    -156.5    -36,680   -         -      -       -           placement.rst
                 6ee2236
place-repair     before       placement    -61.2     -5,944    -         -      -       -           placement.rst
                 6ee2236
place            6ee2236      placement    +43.3     0         -         0.099  -       16,224      placement.rst
                                                                         (gp)
route-lvt        a65d8b3      detailed     +16.4     0         +0.1 (FF) 31     12      -           route.rst
                 (before)     route
route-reorder    a65d8b3      global       -         -         -         34,734 -       -           route.rst
                 (before)     route
route            a65d8b3      GDS          +15.0     0         +2.0 (FF) 344    0       18,442      route.rst
route-chains     0a3d8c9      GDS          +14.2     0         +3.7 (FF) -      0       -           route.rst
signoff-full1    a65d8b3      sign-off     -         -         -         -      -       -           signoff.rst
signoff-full3    0a3d8c9      sign-off     +21.3     0         +2.1 (FF) -      0       17,962      signoff.rst
signoff-full4    0a3d8c9      SIGNOFF      +21.3     0         +2.1 (FF) -      0       17,962      signoff.rst
                              PASS
===============  ===========  ===========  ========  ========  ========  =====  ======  ==========  =======================
