Runs
====

One line per run that decided something. Times are at the slow corner.

======================  ========  ===========  ========  =============  ====  ========  =====  ===========  =========================================
run                     commit    stage        WNS (ps)  TNS (ps)       hold  overflow  DRC    area (um2)   record
======================  ========  ===========  ========  =============  ====  ========  =====  ===========  =========================================
first synthesis, T = 8  07233d9   synthesis                                                    13,002       `first_synthesis.rst <first_synthesis.rst>`_
first placement, T = 6  8133a9b   placement    -696.8    -1,293,765     --    --        --     15,039       `first_placement.rst <first_placement.rst>`_
======================  ========  ===========  ========  =============  ====  ========  =====  ===========  =========================================

Hold, overflow and DRC are not measured before the clock tree and routing.
