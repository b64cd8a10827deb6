==============================================
mutants2: survivors of both levels answered
==============================================

The sign-off ``mutants`` check was run on both levels three times: on the
bench of ``02d3618``, after the new pending age case and the two protocol
models (``3d9c399``), and as part of CI's source checks on the final bench
(``f3e94f5``), which runs the full case in bank 0 only. The RTL is the frozen
RTL of ``e344ed0``, and the draw is the command's default.

What was run
============

::

    signoff run signoff/l1_bank.toml --only mutants --out /var/cache/espoo-tex/h1/mut_l1_bank -j 3
    signoff run signoff/espoo_tex.toml --only mutants --out /var/cache/espoo-tex/h1/mut_espoo_tex -j 3

the same again into ``mut2_l1_bank`` and ``mut2_espoo_tex``, then::

    make ci-lock ci-sources-l1_bank ci-sources-espoo_tex THREADS=3 CI_OUT=/var/cache/espoo-tex/h1/ci

which runs ``--only lock,design,bench,mutants,coverage`` on each level, and
``make model`` for the two new models.

First runs, on ``02d3618``::

    PASS  mutants      2 of 2 items passed, 122 s
      note: survivor 25 (all): rtl/lock_counters.sv:55: '!clear' stuck at 1 in '!clear && base != 6'd1',
        in the logic of u_locks.g_line[28].down_locked
      note: survivor 103 (control): rtl/pending_queue.sv:134: 'other > index && waiting[other] &&
        !older[pair(index, other)]' stuck at 0, in the logic of u_pending.read_select

    PASS  mutants      2 of 2 items passed, 358 s
      note: survivor 26 (all): rtl/lock_counters.sv:54: u_bank1.u_locks.g_line[21].base[5] stuck at 0
        in 'base != 6'd0', in the logic of u_bank1.u_locks.g_line[21].stay_locked
      note: survivor 91 (control): rtl/bank_dispatch.sv:94: u_control.u_control_sync.rst_n stuck at 1
        in '!rst_n', in the logic of u_bank_dispatch.starve_count
      note: survivor 97 (control): rtl/bank_input.sv:118: u_bank0.u_input.buffer_full stuck at 0 in
        'buffer_tag[write_pointer] <= dsp_tag', in the logic of u_bank0.u_input.buffer_tag

Survivor 103 is the pair (entries 9 and 17) of the age select, read from the
mutated netlist: the stuck term compares entry 9 with entry 17.

Cause and fix
=============

Mutant 103 needs entries 9 and 17 to be the two oldest ready entries with the
higher one older. The earlier case made only neighbouring indices meet. The
new case ``pending_age_pairs`` in the ``limits`` run sets 24 age orders in
each bank, one per zigzag path through the 24 entries and its reverse, lets
every fill go back to back so that all entries are ready together, and so
makes each of the 552 ordered pairs the two oldest ready entries once. The
second run catches 103 in ``limits``. With all four banks the ``limits`` run
grew from about 8,800 to about 69,000 cycles, so the final bench keeps all 24
paths in bank 0 (about 18,000 cycles) and one path each way in banks 1 to 3.
The run now takes 28,258 cycles, its watchdog is 60,000 cycles, and the third
run still catches 103 in ``limits``.

The other four survivors change nothing that the ports can reach, or were
not answered:

- 25: the lock flag differs only after a clear that meets a plain read.
  ``reset_and_invalidate`` proves the invalidate never meets a pending entry
  and a bank reset that meets one always has a second edge, at which the
  count is 0 and no lookup is possible.
- 97: ``input_buffer`` proves the write slot of a full buffer is the head's
  own entry, never read again. A copy of the model that writes at full
  passes every check.
- 91: ``reset_and_invalidate`` proves a core reset spans two edges, and the
  stations' ``rsp_want`` bits, cleared at the first, clear the counter at
  the second.
- 26 is not answered. It needs 32 locks on one way, which the bench does not
  reach (16 at most), and no proof that 32 cannot be reached was made.

Figures
=======

================  =============  ============  ============  ============
level             set            ``02d3618``   ``3d9c399``   ``f3e94f5``
================  =============  ============  ============  ============
``l1_bank``       all modules    29 of 30      29 of 30      29 of 30
``l1_bank``       control        19 of 20      20 of 20      20 of 20
``espoo_tex``     all modules    29 of 30      29 of 30      29 of 30
``espoo_tex``     control        18 of 20      18 of 20      18 of 20
================  =============  ============  ============  ============

Each control set of 20 is counted after one mutant proved equivalent by the
command was replaced (93 in the bank, 96 at the top). The check took 122,
138 and 250 s on the bank and 358, 460 and 492 s at the top (the third runs
shared the machine with coverage). In the third runs ``bench`` passed at both
levels, but its twelve runs took 55 s (bank) and 43 s (top), above the 40 s
that the command advises.

``make model`` on the new models::

    input_buffer: PASS
            1480 states, 8830 rules fired in 0s.
    reset_and_invalidate: PASS
            549 states, 36768 rules fired in 0s.

Each failed on its seeded fault (a write pointer stepping by two, an
invalidate without the drain, a one-stage reset synchronizer).

What was not checked
====================

- Survivor 26 stays open, neither killed nor proved unreachable.
- Survivors 25, 91 and 97 rest on the models and on reading the RTL around
  them. The models abstract the data path and, in ``reset_and_invalidate``,
  allow only two requests in flight.
- Only the default draw was run. Another ``--seed`` was not tried.
- Banks 1 to 3 are read in 46 ordered age pairs each, not all 552, so an age
  select mutant drawn in those banks at the top may survive.
- The models were run with 3 threads. A whole ``make model`` on commit
  ``e3650a1`` passed all four (``lock_messages`` 3,636,162 states in 166 s,
  ``bank_pipeline`` 255,300 states in 94 s, 4 min 26 s in all).
