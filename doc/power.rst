======================
ESPOO-TEX power record
======================

ESPOO-TEX is a two-level texture cache in ASAP7 at 1.1 GHz. The partition ``l1_bank`` is placed four times in the top ``espoo_tex``. Release 1.5 is to cut power by gating the SRAM clocks, and this record fixes where the power of release 1.4 goes before anything changes.


Release 1.4 baseline
====================

All figures come from release 1.4's release run (release1.4, commit da2b62d), from the folders of its sign-off power check at the TT corner in the ``func`` mode. The activity is the sign-off's own simulation of the bench's workload test, 5,450 cycles or 4954 ns at 1.1 GHz. The tables here are cut down from the generated tables of the run, which list every macro, clock gate, register group and bus. The generator also checks that its sums give back each group of the sign-off report to 0.01 mW.

We take espoo_tex's own logic as espoo_tex less its four banks. The sign-off counts each bank with the 34.3150 mW of the bank's own run, so the top's own logic is 169.2608 − 4 × 34.3150 = 32.0007 mW. That is 0.02 mW above the 31.98 mW quoted before this record.

Two facts bear on every figure below.

* The sign-off adds a flat 4.0 mW to each SRAM macro (its ``power.macro_mw`` setting), since the kit's models state little power of their own. That is 16 mW of each bank and 8 mW of the top, 72 mW of the 169.26 mW in all. No clock gate moves it.
* The kit's SRAM models charge 1.345 pJ for each rising and each falling clock edge at the clock pin, whatever the enable. At 2.0 edges a cycle that is 2.959 mW per clock pin, and it is 99.9% of a ``fakeram_256x64``'s Liberty internal power and 50.0% of a ``fakeregfile_64x64``'s, which has two clock pins.

Where the power goes
--------------------

The sign-off's groups follow its report. The clock group holds every cell with a clock on an output, that is clock buffers and clock gates, and the macro group includes the flat 4.0 mW per macro.

.. list-table:: Power by the sign-off's groups at TT
   :header-rows: 1

   * - Group
     - l1_bank mW
     - %
     - espoo_tex own mW
     - %
   * - clock
     - 1.5709
     - 4.6
     - 3.1728
     - 9.9
   * - sequential
     - 3.2547
     - 9.5
     - 3.4816
     - 10.9
   * - combinational
     - 1.0936
     - 3.2
     - 5.2210
     - 16.3
   * - macro
     - 28.3959
     - 82.7
     - 20.1253
     - 62.9
   * - total
     - 34.3150
     - 100
     - 32.0007
     - 100

By unit we sum the power table over the top-level instance prefix of the flat names. Synthesis leaves the combinational cells flat and nameless (``_12345_``), so the generator gives each one to the unit whose registers, SRAM pins or ports its output cone reaches, and to shared logic when the cone ends in several units. The bank's lookup (``u_lookup``) has no register of its own, and its logic lands in the shared row. Clock tree buffers (``clkbuf_``), the top's clock trunk (``clock_root``, ``clock_trunk_``, ``clock_tap_``, ``clock_delay_``, ``clock_gate_delay``), SRAM clock buffers (``sram_clock_buffer_``), hold buffers (``hold``), repair buffers (``rebuffer``, ``remap``, ``load_slew``), port buffers (``input``, ``output``, scan out buffers), spare cells (``spare_``) and fill and tap cells have rows of their own.

.. list-table:: Power by unit at TT, largest rows
   :header-rows: 1

   * - Level
     - Unit
     - Cells
     - mW
     - %
   * - l1_bank
     - g_ram (four SRAM slices)
     - 4 + 291 logic
     - 28.437
     - 82.9
   * - l1_bank
     - clock tree
     - 172
     - 1.452
     - 4.2
   * - l1_bank
     - u_input
     - 754 + 1289 logic
     - 1.039
     - 3.0
   * - l1_bank
     - u_locks
     - 448 + 4174 logic
     - 0.607
     - 1.8
   * - l1_bank
     - u_pending
     - 829 + 775 logic
     - 0.517
     - 1.5
   * - l1_bank
     - u_tags
     - 2416 + 611 logic
     - 0.495
     - 1.4
   * - l1_bank
     - u_return
     - 286 + 147 logic
     - 0.422
     - 1.2
   * - l1_bank
     - shared logic, mostly the lookup
     - 4273 logic
     - 0.416
     - 1.2
   * - l1_bank
     - repair buffers
     - 1364
     - 0.330
     - 1.0
   * - l1_bank
     - u_miss
     - 212 + 478 logic
     - 0.307
     - 0.9
   * - espoo_tex
     - u_reorder_buffer
     - 795 + 1692 logic
     - 20.907
     - 65.3
   * - espoo_tex
     - repair buffers
     - 5292
     - 3.158
     - 9.9
   * - espoo_tex
     - clock tree
     - 835
     - 2.806
     - 8.8
   * - espoo_tex
     - u_l0_buffer
     - 2269 + 1333 logic
     - 1.098
     - 3.4
   * - espoo_tex
     - u_return_merge
     - 143 + 1065 logic
     - 0.546
     - 1.7
   * - espoo_tex
     - u_fill_entry
     - 271 + 10 logic
     - 0.424
     - 1.3
   * - espoo_tex
     - return stations, west and east
     - 560 + 517 logic
     - 0.775
     - 2.4
   * - espoo_tex
     - shared logic
     - 602 logic
     - 0.345
     - 1.1
   * - espoo_tex
     - clock trunk
     - 56
     - 0.230
     - 0.7
   * - espoo_tex
     - hold buffers
     - 1986
     - 0.219
     - 0.7

By cell class, a clock buffer is any cell that the sign-off puts in its clock group other than a clock gate. The SLVT share counts cells whose names end in ``_SL``.

.. list-table:: Power by cell class at TT
   :header-rows: 1

   * - Class
     - l1_bank cells
     - mW
     - espoo_tex cells
     - mW
   * - SRAMs, with 4.0 mW each added
     - 4
     - 28.396
     - 2
     - 20.125
   * - flops
     - 4886
     - 3.255
     - 5595
     - 3.482
   * - clock gates
     - 88
     - 0.037
     - 117
     - 0.070
   * - clock buffers
     - 176
     - 1.534
     - 893
     - 3.103
   * - hold buffers
     - 1986
     - 0.094
     - 1986
     - 0.219
   * - other logic
     - 14367
     - 0.999
     - 13938
     - 5.002
   * - spare cells
     - 390
     - 0.001
     - 300
     - 0.000
   * - SLVT cells (share of the level)
     - 263
     - 0.029 (0.1%)
     - 5134
     - 3.069 (9.6%)

In short, the SRAMs take 83% of a bank and the ROB register files 63% of the top's own power. Of the standard cells, flops and the clock tree lead in the bank. In the top the repair buffers come second after the ROB, ahead of the clock tree. They draw 45% of the top's SLVT power and the clock tree 31%.

SRAM clock gates
----------------

Each pin's power is the Liberty energy times the clock's toggle rate at the pin. The gain assumes the clock toggles only in cycles where the enable is high, gain = pin power × (1 − duty). Duties are those of the enable pins in the activity.

.. list-table:: SRAM clock pins
   :header-rows: 1

   * - Macros
     - Clock pin
     - Enable
     - Enable duty
     - Pin mW
     - Share of internal
     - Gain mW each
   * - g_ram[0..3] (fakeram_256x64)
     - clk
     - ce_in
     - 0.195413
     - 2.9593
     - 99.9%
     - 2.381
   * - u_reorder_buffer u_ram_low, u_ram_high (fakeregfile_64x64)
     - rclk
     - ren_in
     - 0.420734
     - 2.9593
     - 50.0%
     - 1.714
   * - u_reorder_buffer u_ram_low, u_ram_high (fakeregfile_64x64)
     - wclk
     - wen_in
     - 0.727339
     - 2.9593
     - 50.0%
     - 0.807

The four slices of a bank share ``ram_enable``, so a bank gains 9.52 mW, 27.8% of its 34.32 mW. The ROB gains 3.43 mW on the read clocks and 1.61 mW on the write clocks, 5.04 mW or 15.8% of the top's own power. For espoo_tex that makes 4 × 9.52 + 5.04 = 43.1 mW, 25.5% of 169.26 mW. These are the most the enables allow. A gate enabled by a registered superset of the enable gives less.

We found no net for either candidate superset in the activity. Nothing in the netlists computes ``beat_valid || (slot_owned && (head_valid || any_ready))`` or ``issue_now | (after_ready & (read_valid | hit_valid | merge_valid))``, and the activity holds only the duty of each pin, not the joint statistics of two nets. So we give bounds.

.. list-table:: SRAM enables and candidate supersets
   :header-rows: 1

   * - Level
     - Signal
     - Duty
   * - l1_bank
     - ce_in, measured
     - 0.195413
   * - l1_bank
     - beat_valid register, measured
     - 0.053578
   * - l1_bank
     - arrived register (slot owned by a dispatch), measured
     - 0.141835
   * - l1_bank
     - granted register (slot owned by a grant), measured
     - 0.039450
   * - l1_bank
     - bank superset, lower bound (it contains ce_in)
     - 0.195413
   * - l1_bank
     - bank superset, upper bound (beat_valid + arrived + granted)
     - 0.234863
   * - espoo_tex
     - ren_in (read_issue), measured
     - 0.420734
   * - espoo_tex
     - read_valid register, measured
     - 0.454862
   * - espoo_tex
     - merge_valid register (also wen_in), measured
     - 0.727339
   * - espoo_tex
     - ROB read superset, lower bound (it contains read_issue)
     - 0.420734

The bank's superset is tight. With a duty of at most 0.2349, a gate on it still gains at least 2.264 mW a slice, 9.06 mW a bank and 36.2 mW for the four banks. For the ROB read superset we have no useful upper bound, since ``head_ready`` and ``after_ready`` are nets of the OR over 64 entries and neither has a name. The gain on the read clocks is at most 1.714 mW a macro and falls by 0.030 mW for every point of duty above 0.4207.

Existing clock gates
--------------------

The flops of a gate are those its ``GCLK`` reaches through buffers. The gate's power is its own. The flops' power is shown beside it for scale.

.. list-table:: Clock gates by unit
   :header-rows: 1

   * - Level
     - Unit
     - Gates
     - Flops
     - Enable duty
     - Gates mW
     - Flops mW
   * - l1_bank
     - u_tags (one per line)
     - 64
     - 2176
     - 0.0069 to 0.0078
     - 0.0251
     - 0.2183
   * - l1_bank
     - u_pending (one per entry)
     - 24
     - 480
     - 0.0069 to 0.7000
     - 0.0120
     - 0.0686
   * - espoo_tex
     - u_l0_buffer (address, data, lookup)
     - 25
     - 2143
     - 0.0366 to 0.7339
     - 0.0152
     - 0.6434
   * - espoo_tex
     - u_reorder_buffer tags
     - 64
     - 320
     - 0.0177 to 0.0179
     - 0.0284
     - 0.0767
   * - espoo_tex
     - u_miss_arbiter slots
     - 16
     - 640
     - 0.0095 to 0.0106
     - 0.0067
     - 0.0389
   * - espoo_tex
     - u_control counters
     - 4
     - 128
     - 0.0621 to 0.7342
     - 0.0061
     - 0.0707
   * - espoo_tex
     - u_bank_dispatch payload
     - 1
     - 52
     - 0.5720
     - 0.0025
     - 0.0675
   * - espoo_tex
     - u_return_merge
     - 1
     - 141
     - 0.7339
     - 0.0022
     - 0.2393
   * - espoo_tex
     - return stations, west and east
     - 2
     - 540
     - 0.2887, 0.2898
     - 0.0033
     - 0.4319
   * - espoo_tex
     - request stations, west and east
     - 2
     - 116
     - 0.4161, 0.4085
     - 0.0038
     - 0.1143
   * - espoo_tex
     - fill station west
     - 1
     - 264
     - 0.1239
     - 0.0010
     - 0.0890
   * - espoo_tex
     - miss station west
     - 1
     - 80
     - 0.0359
     - 0.0005
     - 0.0139

Pending entry 0's gate runs at 0.70, as the lowest free entry is loaded at every edge and entry 0 is nearly always free.

Register groups with no gate
----------------------------

We traced every flop's D back through buffers and inverters to the first real cell. When that cell turns the flop's own output back to D for fixed values of one or two of its other inputs, those inputs are the hold condition, and the set that most flops of a register share is its enable. Synthesis names the same registers with an enable (``$_DFFE_``, ``$_SDFFE_``), and the RTL confirms each group, for example the input buffer entries in ``bank_input.sv`` and the age bits in ``pending_queue.sv``. Groups of at least 8 ungated flops are kept, and registers under one enable, such as the fields of one buffer entry, make one group.

Where the hold takes two independent inputs, the load duty lies between the larger of their duties and their sum, and we use the sum. A flop's clock pin costs 0.604 fJ an edge for RVT and 0.636 fJ for LVT in the bank (0.608 and 0.627 fJ in the top), measured on flops of the free-running clock whose output never toggles, so the expected gain is the group's clock-pin power × (1 − duty) less one gate for each distinct enable, at the mean gate power of the level (0.42 µW in the bank, 0.60 µW in the top). The slack is the worst SS setup slack of a path through the enable pins, with the sign-off's SS parasitics and effective constraints. For the top the bank's SS timing view stands in for the banks, as in the sign-off.

A group qualifies when it has at least eight flops, is not on a port path, has an enable straight from a register or at least 90 ps of setup slack at SS, and is not state that the lookup writes in its own cycle. A port path here is an enable whose cone reaches a port of the level or, in the top, a bank pin. Lookup-written means the enable's cone reaches the bank's stored tags, as the hit does.

.. list-table:: Register groups with no clock gate
   :header-rows: 1

   * - Level
     - Register group
     - Flops
     - Enables
     - Load duty
     - mW
     - Gain mW
     - SS slack ns
     - Port path
     - Lookup
     - Qualifies
   * - l1_bank
     - u_input buffer entries (tag, set, sector, rob, entry)
     - 400
     - 8
     - 0.125 to 0.25
     - 0.508
     - 0.395
     - 0.155
     - no
     - no
     - yes
   * - l1_bank
     - u_pending.older
     - 276
     - 276
     - 0.080 to 0.083
     - 0.360
     - 0.220
     - 0.185
     - no
     - no
     - yes
   * - l1_bank
     - u_miss queue entries (tag, set, way)
     - 160
     - 4
     - 0.25 to 0.5
     - 0.210
     - 0.105
     - 0.245
     - no
     - no
     - yes
   * - l1_bank
     - u_input.buffer_half, buffer_install
     - 16
     - 8 each
     - up to 0.43, 0.54
     - 0.020
     - 0.004
     - 0.105
     - yes
     - no
     - no
   * - l1_bank
     - u_input.head_tag (head register)
     - 24
     - 9
     - up to 1.0
     - 0.039
     - −0.004
     - 0.046
     - no
     - yes
     - no
   * - l1_bank
     - u_tags.line_valid, line_filling, lru
     - 172
     - (spread)
     - not found
     - 0.225
     - 
     - 
     - 
     - yes
     - no
   * - l1_bank
     - u_pending.entry_valid, entry_ready
     - 48
     - (spread)
     - not found
     - 0.066
     - 
     - 
     - 
     - yes
     - no
   * - espoo_tex
     - u_control.u_counters.counter_snapshot
     - 32
     - 32
     - 0.0022 to 0.0024
     - 0.042
     - 0.024
     - 0.361
     - no
     - no
     - yes
   * - espoo_tex
     - u_l0_buffer.entry_older
     - 32
     - 26
     - 0.084 to 0.117
     - 0.045
     - 0.022
     - 0.141
     - no
     - no
     - yes
   * - espoo_tex
     - u_control.u_ahb.read_data
     - 32
     - 1
     - 0.006 to 0.012
     - 0.015
     - 0.015
     - 1.926
     - no
     - no
     - yes
   * - espoo_tex
     - u_control.u_ahb.counter_write_data
     - 32
     - 1
     - 0.0
     - 0.016
     - 0.015
     - 1.764
     - no
     - no
     - yes
   * - espoo_tex
     - u_request_stage skid register
     - 54
     - 1
     - 0.050 to 0.099
     - 0.069
     - 0.064
     - 0.153
     - yes
     - no
     - no
   * - espoo_tex
     - u_request_stage request register
     - 48
     - 1
     - 0.94 to 1.0
     - 0.098
     - −0.001
     - 0.240
     - no
     - no
     - yes
   * - espoo_tex
     - u_reorder_buffer.ret_data
     - 128
     - 2
     - 0.96 to 1.0
     - 0.245
     - −0.001
     - 0.136
     - yes
     - no
     - no
   * - espoo_tex
     - u_reorder_buffer.head_select
     - 64
     - 2
     - 0.734
     - 0.091
     - 0.022
     - 0.226
     - yes
     - no
     - no
   * - espoo_tex
     - u_reorder_buffer.ready
     - 25
     - 25
     - 0.982
     - 0.031
     - −0.014
     - 0.229
     - yes
     - no
     - no
   * - espoo_tex
     - u_miss_arbiter pointers and miss_id, miss_line
     - 36
     - 19
     - 0.01 to 1.0
     - 0.048
     - 0.015
     - 0.093 to 0.307
     - yes
     - no
     - no

The three bank groups that qualify give 0.72 mW a bank, 2.9 mW for the four, with at least 155 ps of SS slack on their enables. The bank's input buffer entries load at every edge whether or not a dispatch comes, as ``bank_input.sv`` says, so their real duty is near the lower bound of 0.125. The top's qualifying groups give 0.075 mW together, and the request register would gain nothing, as it loads in nearly every cycle. The line states, LRU and ready bits are written by the lookup in its own cycle, with the hold spread over several cells, so we found no single enable net for them. They keep their data enables. The lock counters (``u_locks.count``) count in every cycle and have no hold at all.

Spine data without valid
------------------------

For each bus we compare the mean toggle rate of its bits with its valid's duty. A bit of a registered bus can change at most once in a valid cycle, and a masked bus once more as it falls back to zero after a burst, so we allow the valid's duty plus half its toggle rate. Toggles above that mean the data moved in cycles without valid. The power is the switching of the bus drivers. For nets that a bank drives, which have no power in the top's table, it is the TT wire capacitance alone, at 0.7 V.

.. list-table:: Spine data against valid
   :header-rows: 1

   * - Bus
     - Bits
     - Valid duty
     - Toggles per bit per cycle
     - Switching mW
     - Moved without valid, mW
   * - request stations, west and east
     - 58 each
     - 0.416, 0.409
     - 0.151, 0.148
     - 0.022
     - 0
   * - return stations, west and east
     - 270 each
     - 0.289, 0.290
     - 0.130, 0.129
     - 0.097
     - 0
   * - fill station west
     - 264
     - 0.124
     - 0.058
     - 0.015
     - 0
   * - miss station west
     - 80
     - 0.036
     - 0.014
     - 0.002
     - 0
   * - bank dispatch payload, four banks
     - 52 each
     - 0.140 to 0.143
     - 0.153 to 0.156
     - 0.099
     - 0
   * - bank return data, four banks
     - 270 each
     - 0.140 to 0.143
     - 0.080 to 0.089
     - 0.047
     - 0
   * - bank fill data, banks 0 and 1
     - 264 each
     - 0.054, 0.064
     - 0.058
     - 0.074
     - 0
   * - bank fill data, banks 2 and 3
     - 264 each
     - 0.057, 0.047
     - 0.109
     - 0.353
     - 0.118
   * - bank miss request, four banks
     - 40 each
     - 0.012 to 0.016
     - 0.152 to 0.156
     - 0.043
     - 0.036

The gated stations hold their data between loads, and the return pairs mask their data with valid, so none of them moves data without valid. The fill bus of the east pair is one broadcast bus, and banks 2 and 3 see every fill of the four banks, so its data moves in cycles that carry another bank's fill. The bank's miss request outputs follow the miss queue's head whether or not ``mreq_valid`` is high. Both come to 0.15 mW, 0.1% of espoo_tex, and we do not think the spine measure is worth a change in release 1.5.

What we could not measure
-------------------------

* The duty of the two candidate superset enables. They exist as no net, and the activity gives no joint duty of two nets, so only bounds are given, and the ROB's has no upper bound.
* The load duty of groups whose hold takes two independent inputs. We give the larger duty and the sum as bounds and use the sum for the gain.
* The enables of the line states, LRU and pending ready and valid bits, which the lookup writes through more than one cell.
* Glitch power. The sign-off's activity comes from a simulation without cell delays.
* The power of the flat 4.0 mW per SRAM. It is a setting of the sign-off, not a measure, and no gate changes it.
* The power of nets that a bank drives in the top, beyond their wire capacitance. The top's table gives the bank instances no power, and the bank's own run loads its outputs with 5 fF.


Release 1.5
===========

The figures of this section come from release 1.5's development sign-off runs of the layouts that the release run rebuilds (commit 05e8131), against release 1.4's release run as above. Both are the sign-off's power check at TT in the ``func`` mode, on the same workload test of 5,450 cycles. The generator's ``gains`` step writes the tables, and ``make -f flow/power/power.mk power-record-1.5`` runs it with ``R14_BUILD``, ``R15_BANK`` and ``R15_TOP`` set to the three sign-off folders.

.. list-table:: Sign-off runs
   :header-rows: 1

   * - Level
     - Release 1.4 DEF sha256
     - Release 1.5 DEF sha256
     - Verdict
   * - l1_bank
     - b9db93a3...
     - aabf8443...
     - PASS, PASS
   * - espoo_tex
     - 5b91b501...
     - df6ec8d0...
     - PASS, PASS

The top's sign-off counts each bank with the 24.9616 mW of the bank's run above, and the generator checks its sums against every group of both reports to 0.01 mW.

Power by group
--------------

.. list-table:: Power by the sign-off's groups at TT, mW
   :header-rows: 1

   * - Group
     - l1_bank 1.4
     - l1_bank 1.5
     - espoo_tex own 1.4
     - espoo_tex own 1.5
     - espoo_tex 1.4
     - espoo_tex 1.5
   * - clock
     - 1.5709
     - 1.6672
     - 3.1728
     - 2.8522
     - 3.1728
     - 2.8522
   * - sequential
     - 3.2547
     - 3.1146
     - 3.4816
     - 3.4282
     - 3.4816
     - 3.4282
   * - combinational
     - 1.0936
     - 1.1104
     - 5.2210
     - 5.0300
     - 5.2210
     - 5.0300
   * - macro
     - 28.3959
     - 19.0694
     - 20.1253
     - 15.6662
     - 157.3854
     - 115.5127
   * - total
     - 34.3150
     - 24.9616
     - 32.0007
     - 26.9766
     - 169.2608
     - 126.8232

.. list-table:: Targets
   :header-rows: 1

   * - Level
     - Release 1.5 mW
     - Target mW
     - Margin mW
     - Saved against 1.4 mW
   * - l1_bank
     - 24.96
     - 26.0
     - 1.04
     - 9.35
   * - espoo_tex own
     - 26.98
     - 28.0
     - 1.02
     - 5.02
   * - espoo_tex
     - 126.82
     - 132
     - 5.18
     - 42.44

All three levels meet their targets. The bank's clock group grew by 0.10 mW while the top's fell by 0.32 mW. Nearly all the rest of the saving is in the macro group.

SRAM clock gates
----------------

We found each SRAM clock pin's gate by tracing the pin's net back through its buffer to the ICG's ``GCLK``, and took the gate's duty at its ``ENA`` pin. The pin power is the Liberty energy times the clock's toggle rate at the pin, as in the baseline.

.. list-table:: SRAM clock pins
   :header-rows: 1

   * - Macros
     - Pin
     - Gate enable net
     - Gate duty
     - Exact enable duty
     - 1.4 mW each
     - 1.5 mW each
     - Gain mW each
     - Expected mW each
   * - g_ram[0..3]
     - clk
     - net1967 (slices 0, 1), net5764 (slices 2, 3)
     - 0.212110
     - ce_in 0.195413
     - 2.9593
     - 0.6277
     - 2.3316
     - 2.264 to 2.381
   * - u_ram_low, u_ram_high
     - rclk
     - _09514_
     - 0.519817
     - ren_in 0.420734
     - 2.9593
     - 1.5383
     - 1.4210
     - up to 1.714
   * - u_ram_low, u_ram_high
     - wclk
     - net1264
     - 0.727339
     - wen_in 0.727339
     - 2.9593
     - 2.1524
     - 0.8069
     - 0.807

The two bank nets are repair buffers of one enable and have the same duty. The write gates share their net with ``wen_in``, so their enable is exact.

.. list-table:: SRAM gate gains
   :header-rows: 1

   * - Measure
     - Pins
     - Gain mW
     - Expected mW
   * - bank SRAM gates, a bank
     - 4
     - 9.33
     - 9.06 to 9.52
   * - bank SRAM gates, four banks
     - 16
     - 37.31
     - 36.24 to 38.08
   * - ROB rclk
     - 2
     - 2.84
     - up to 3.43
   * - ROB wclk
     - 2
     - 1.61
     - 1.61
   * - all SRAM gates
     - 20
     - 41.76
     - up to 43.12

The bank's gate enable runs at 0.212, inside the bounds of 0.195 to 0.235 that the baseline gave for the superset, and the bank gains within the expected range. The ROB read gate's enable runs at 0.520, 0.099 above ``ren_in``. This is the first measure of that superset, for which the baseline had no upper bound, and it costs 0.59 mW against the most that ``ren_in`` would allow. The SRAM instances' own power falls by 2.33 mW for each bank slice and 2.23 mW for each ROB macro, 41.76 mW in all, which agrees with the pins.

In the kit's models the pin power is linear in the toggle rate, and the gated pins toggle at twice the gate's duty. The measured gain is therefore the expected gain at the measured duty, to the last digit. The 4.0 mW allowance for each SRAM (``power.macro_mw``) is the same in both releases. It stays 16 mW of each bank and 8 mW of the top, 72 mW of espoo_tex's 126.82 mW.

Overhead
--------

.. list-table:: Overhead of the measures
   :header-rows: 1

   * - Level
     - Item
     - 1.4 cells
     - 1.4 mW
     - 1.5 cells
     - 1.5 mW
   * - l1_bank
     - SRAM clock gates
     - 0
     - 0
     - 4
     - 0.0044
   * - l1_bank
     - SRAM clock buffers, BUFx12f
     - 4
     - 0.0816
     - 4
     - 0.0171
   * - l1_bank
     - clock tree
     - 172
     - 1.4522
     - 303
     - 1.6044
   * - espoo_tex
     - SRAM clock gates
     - 0
     - 0
     - 4
     - 0.0076
   * - espoo_tex
     - SRAM clock buffers, BUFx12f
     - 2
     - 0.0672
     - 4
     - 0.0502
   * - espoo_tex
     - SRAM gate delay buffers
     - 0
     - 0
     - 0
     - 0
   * - espoo_tex
     - clock tree
     - 835
     - 2.8063
     - 597
     - 2.4604
   * - espoo_tex
     - clock trunk
     - 56
     - 0.2295
     - 73
     - 0.2634

The new gates cost 4 to 8 µW a level. The SRAM buffers now switch only in gated cycles, so they draw less than release 1.4's, even at the top where each ROB pin has a buffer of its own. The top's netlist holds no ``sram_gate_delay_`` cell. The clock script adds one only where it brings a gate's pin nearer to its leaf's arrival, and in this layout it added none.

The clock trees are built anew in both layouts, so their change is not the gates' alone. The bank's tree has 131 buffers more and draws 0.15 mW more. The top's tree has 238 fewer and draws 0.35 mW less, with 0.03 mW more in the trunk. The existing clock gates draw as before (0.0372 mW in the bank, 0.0702 mW in the top).

Register gates
--------------

The flops of a gate are those its ``GCLK`` reaches through buffers. Before, they are the same registers in release 1.4 with their hold multiplexers, which the gates replace. After, they are the flops and the gate.

.. list-table:: Register gates
   :header-rows: 1

   * - Level
     - Gate
     - Enable duty
     - Flops
     - 1.4 mW
     - 1.5 mW with gate
     - Gain mW
     - Expected mW
   * - l1_bank
     - u_miss.g_entry[0..3].u_gate
     - 0.2069, 0.4577, 0.0917, 0.2437
     - 160
     - 0.2138
     - 0.0751
     - 0.1386
     - 0.105
   * - espoo_tex
     - u_control.u_counters.u_snapshot_gate
     - 0.0022
     - 32
     - 0.0423
     - 0.0013
     - 0.0410
     - 0.024

The 160 hold cells of the miss queue drew 0.0036 mW and the snapshot's 32 nearly nothing. The miss queue entries load less often than the bounds of 0.25 to 0.5 that we used for the expected gain. The snapshot gains more than expected because the estimate charged one gate for each of its 32 enables, and one gate of 0.4 µW serves them all.

SLVT share
----------

We count every standard cell of the power table except fill, decap and tap cells, so spare cells, hold and repair buffers count and the SRAMs and bank instances do not. This gives back the project's 22.5% for release 1.4's top.

.. list-table:: SLVT share at TT
   :header-rows: 1

   * - Level
     - Release
     - Cells
     - SLVT cells
     - Share of cells
     - SLVT mW
     - Share of power
   * - l1_bank
     - 1.4
     - 21893
     - 263
     - 1.2%
     - 0.029
     - 0.1%
   * - l1_bank
     - 1.5
     - 23188
     - 2822
     - 12.2%
     - 0.375
     - 1.5%
   * - espoo_tex own
     - 1.4
     - 22829
     - 5134
     - 22.5%
     - 3.069
     - 9.6%
   * - espoo_tex own
     - 1.5
     - 24022
     - 4391
     - 18.3%
     - 2.398
     - 8.9%
   * - espoo_tex with four banks
     - 1.4
     - 110401
     - 6186
     - 5.6%
     - 3.186
     - 1.9%
   * - espoo_tex with four banks
     - 1.5
     - 116774
     - 15679
     - 13.4%
     - 3.900
     - 3.1%

The top's share fell and stays below release 1.4's 22.5%. The bank's rose tenfold to 12.2% of its cells. Synthesis maps to RVT and LVT only, so the SLVT cells are repair's, 1491 synthesised cells resized and 1317 repair buffers, against 188 and 74 in release 1.4. They draw 0.37 mW of the bank's power.

Where the power goes now
------------------------

The SRAMs still take 76% of a bank (19.07 mW, of which 16 mW is the allowance) and 58% of the top's own power (15.67 mW, of which 8 mW). Of the standard cells, flops draw 3.11 mW in a bank and 3.43 mW in the top, the clock buffers 1.62 mW and 2.77 mW, and the top's other logic 4.68 mW, of which 3.08 mW in repair buffers. In espoo_tex the allowance alone is 72 mW, 57% of the total, and no gate moves it.

The SRAM gains are the kit's models'. They charge the same energy for every clock edge, with or without an access. A real SRAM draws less on an edge without an access, so on silicon the gates save less than the 41.76 mW measured here.

What we could not measure in release 1.5
----------------------------------------

* The gain on silicon. The kit has no SRAM model that tells an edge with an access from one without.
* The delay buffers' overhead, as this layout has none.
* The part of each clock tree's change that the gates cause. Both trees were built anew for new netlists and placements.
* Glitch power, as in the baseline.
* The release run's own sign-off power of espoo_tex. When we finished, ``make signoff`` of the release run had written only l1_bank's sign-off, which has the bank run's DEF hash and gives the same 24.9616 mW. The release runs' own sign-off folders held no output yet.
