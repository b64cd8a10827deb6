=====================================
Sizing runs: pending-queue depth
=====================================

The pending-queue depth is the one sizing parameter of the bank (8 to 24
entries). The rule is to take the depth that brings the bank nearest 21,000
cells at its first synthesis.

What was run
============

- ``synth1``: the bank at ``PQ_DEPTH`` 16, SS corner, RVT and LVT, 909 ps.
- A sweep of 8, 16 and 24 in a scratch synthesis of the bank RTL.
- ``synth2-pq24``: the bank at 24, with the 100 ps synthesis margin.

==========  ========  =====  ==============================
depth       cells     flops  note
==========  ========  =====  ==============================
8           15,276    4,260  scratch synthesis, no margin
16          16,155    4,528  scratch synthesis, no margin
16          16,066    4,528  ``synth1``
24          17,814    4,860  scratch synthesis, no margin
24          17,612    4,860  ``synth2-pq24``, 100 ps margin
==========  ========  =====  ==============================

Diagnosis
=========

Each pending entry costs about 110 cells, so the whole range moves the bank
by only 2,500 cells and 21,000 cannot be reached. The gap comes from the
plan's estimate, not from missing function. The tags, lock counters and
pending queue are in flops as planned, and the input buffer and miss queue
are small.

Decision
========

We set ``PQ_DEPTH`` to 24, the depth nearest 21,000 cells. A deeper queue
also lets a bank hide more misses. The outline was derived again from
``synth2-pq24`` (2,766 um2 of cells and 2,809 um2 of SRAM at 52%), which
gives 209.088 x 51.84 um.

Synthesis without a margin spent all slack on area and ended at 0 to 2 ps.
With 100 ps added to the setup uncertainty in synthesis alone, the bank
placed at +54 ps (``place2``), against +42 ps for depth 16 without the
margin (``place1``).
