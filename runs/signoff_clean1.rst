=====================================================
signoff_clean1: make signoff from a clean checkout
=====================================================

``make signoff`` was run once from a fresh clone of commit ``f7c7f0b`` with
``build/`` empty (a link to an empty folder) and an empty home folder, with
8 threads. It rebuilt both levels from the RTL to GDS (synthesis, bank flow
and views, top flow and views), ran the whole sign-off of the bank and then of
the top, and the project's checks, in one pass. It took 70 minutes and ended
with exit 0.

::

    SIGNOFF PASS l1_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS espoo_tex: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS slvt: at most 8.6% against 28%
    PASS flat timing: setup 41.6 ps, hold 29.3 ps at SS
    PASS flat timing: setup 223.1 ps, hold 3.2 ps at FF
    PASS flat timing: setup 6340.2 ps, hold 31.5 ps at SS
    PASS flat timing: setup 6671.2 ps, hold 3.6 ps at FF
    PASS clock report: port registers within 24.0 ps of the mean arrival, limit 30 ps

Both sign-off runs passed their ``record`` check (25 and 26 items): every
recorded figure of ``signoff3`` and ``signoff4`` came out within 2%, so the
rebuilt layouts match the ones in the README line by line. The shift check,
the reset X checks and the clock reports of both levels at SS and FF passed
too. ``signoff run --release`` was not run.
