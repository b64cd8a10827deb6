===================================
signoff3: whole sign-off of l1_bank
===================================

The whole sign-off run of the bank on the layout of route2 (commit
``0f2a6e9``, RTL ``e344ed0``, bench ``f3e94f5``), with ``-j 4`` and
``--record``. It took 13 minutes 27 seconds.

::

    PASS  mutants      2 of 2 items passed, 802 s
            note: survivor 25 (all): rtl/lock_counters.sv:55: '!clear' stuck at 1 in '!clear && base != 6'd1', in the logic of u_locks.g_line[28].down_locked
    PASS  goals        1 of 1 items passed, 0 s
    SIGNOFF PASS l1_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

==============================  ==============  ==============
figure                          signoff2        signoff3
                                (route1)        (route2)
==============================  ==============  ==============
setup at SS (ps)                +38.0           +35.8
hold at FF (ps)                 +9.1            +9.3
static IR drop                  0.20%           0.50% (VSS)
power on the workload (mW)      34.52           34.60
port skew (ps)                  8.2             8.4
clock skew (ps)                 15.7            13.3
cells placed                    21,628          21,294
die area (um2)                  10,839          10,839 (goal 10,950)
mutants, all / control          29/30, 19/20    29/30, 20/20
==============================  ==============  ==============

The recorded figures are in ``runs/signoff.csv``. The one survivor is proved
unreachable by the protocol model ``reset_and_invalidate`` (see
*ESPOO-TEX verification*). The drop on VSS sits at its limit of 0.5%
(0.4963%); its worst point is the clock buffer of SRAM 2 at the top of the
east channel, and it stays open in the review table (R25).
