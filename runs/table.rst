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
===============  ===========  ===========  ========  ========  ========  =====  ======  ==========  =======================
