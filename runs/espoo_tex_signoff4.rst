=====================================
signoff4: whole sign-off of espoo_tex
=====================================

The whole sign-off run of the top on the layout of route2 (commit
``817726b``) with the bank of route2 (``0f2a6e9``, signed off in
``signoff3``), RTL ``e344ed0``, bench ``f3e94f5``, ``-j 4`` and
``--record``. It took 31 minutes 40 seconds, mutants 32 of them.

::

    PASS  mutants      2 of 2 items passed, 1896 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS espoo_tex: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

==============================  ==============  ==============
figure                          signoff3        signoff4
                                (route1)        (route2)
==============================  ==============  ==============
setup at SS (ps)                +24.5           +30.7
hold at FF (ps)                 +2.0            +8.6
static IR drop                  2.38% (VSS)     2.32% (VSS), 1.94% (VDD)
power on the workload (mW)      170.3           169.0
port skew (ps)                  18.4            26.9
clock skew (ps)                 45.9            45.9
cells placed                    28,493          22,906
die area (um2)                  57,224          57,224 (goal 57,800)
DRC                             0               0
mutants, all / control          --              29/30, 18/20
==============================  ==============  ==============

The drop stays below 2.5% with the stations and the new bank, so the grid of
the west block was left as it was. Port skew rose from 18.4 to 26.9 ps
against the limit of 30 ps: after detailed routing the spine regions are
clocked 18 to 20 ps before the mean at SS and the east block 13 ps after it.

Survivors: 26 (a lock count of 32 on one way, open), 91 and 97 (proved by
the protocol models ``reset_and_invalidate`` and ``input_buffer``, see
*ESPOO-TEX verification*).
