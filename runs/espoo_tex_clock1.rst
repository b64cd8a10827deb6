======================================================
clock1: where route8's skew and hold buffers come from
======================================================

route8 is the top of release 1.2. Its sign-off gave setup +16.4 ps at SS and
hold +11.8 ps at FF, with 74.1 / 77.4 ps of skew over the top's own registers
and 6,843 hold buffers in 27,427 cells. This record reads route8's final
database (DEF sha256 1b931053..., its extracted SPEF and release 1.2's bank
views) with the clock survey (``flow/espoo_tex/clock_survey.tcl``, one
corner a session, functional constraints, then ``clock_survey.py``). No fix
was made before it.

Skew by region
==============

Each register counts in the region of the trunk tap that it hangs on, a bank
at the arrival on its clock pin plus the tree inside it from its timing view.
Offsets are from the mean arrival of the top's own ``clk`` registers (445.8
ps at SS, 275.7 ps at FF).

===========================  =========  ========================  ========================
region, registers            registers  SS mean (min, max), ps    FF mean (min, max), ps
===========================  =========  ========================  ========================
west block, gated            2,732      +8.8 (-11.0, +38.5)       +10.9 (-6.8, +48.5)
west block, ungated          626        +8.2 (+4.1, +18.1)        +5.7 (+1.9, +12.3)
west block, ROB SRAM pins    2          +27.4                     +15.7
west spine, gated            724        -23.4 (-35.7, -12.1)      -21.2 (-28.9, -16.7)
west spine, ungated          25         -21.9                     -21.1
east spine, gated            488        -4.7 (-20.9, +0.7)        -10.1 (-20.9, -5.7)
east spine, ungated          110        -3.6                      -12.7
east block, gated            480        -11.6 (-17.9, -7.1)       -13.3 (-20.3, -8.4)
east block, ungated          299        -11.9                     -16.0
banks 0 to 3                 4 pins     -2.8 to -6.7              -13.0 to -15.6
===========================  =========  ========================  ========================

The west spine was aimed 20 ps early on purpose (fill bus). All other
spread comes from the clock gates of the west block. The 25 gates of the L0
buffer drive 2,143 registers, each gate's registers spread over the whole
block (an entry's data bits stand beside the read multiplexer's bit
slices), so each gate got a tree of four levels with one stage of 41 to 47
ps at FF. The means of the L0 gates ran from 435.6 to 470.1 ps at SS and from
269.8 to 307.7 ps at FF, and their registers alone spanned 49.5 ps at SS.
The 64 gates of the reorder buffer's tags (5 registers each) spanned 14 ps.

Hold buffers by path group
==========================

Each hold buffer is followed to the first load that is no hold buffer, and
the endpoint's earliest path gives the startpoint. Delay is what the buffer
adds on the early path at FF.

=======================================  =======  =========  ==========
path group                               buffers  endpoints  delay (ps)
=======================================  =======  =========  ==========
scan shift hops (scan input pins)        5,044    2,776      76,536
input port ``fill_data``                 703      254        13,897
return merge to L0 buffer                241      235        4,824
bank outputs to east return station      218      126        3,113
return merge to reorder buffer           160      126        6,525
request stage to L0 buffer               156      49         2,319
input port ``req_line``                  67       34         903
request stage to itself                  47       43         548
reorder buffer to itself                 37       32         729
L0 buffer to itself                      34       13         515
output port ``miss_line``                23       14         514
other (20 groups)                        113      --         --
=======================================  =======  =========  ==========

Three quarters of the hold buffers pad scan hops. The chains were stitched by
place alone, so a hop often ran between flops of two different clock gates.
One such hop, ``u_l0_buffer.g_entry[7].data[56]`` to ``g_entry[1].data[56]``,
launches at 283.0 ps and captures at 327.5 ps at FF: the two gated trees part
at ``clkbuf_0_clk_tap_west_block``, about 150 ps above the registers, and
the 5% derates on that separate part cost 20.6 ps beyond the 44.5 ps of
plain skew. Three delay cells (49.4 ps) padded it. Hops within one gate's
tree share their path down to the last nets and need none.

The functional groups are the skew's: the return merge and the L0 registers
stand on gated trees that differ by up to 35 ps, and the fill inputs meet the
east block, whose registers capture 12 to 16 ps after the mean that the port
delays count from.

Worst paths
===========

Top alone, with the bank views, functional mode. Launch and capture are the
clock arrivals of the start and end registers (none for a port).

Setup at SS::

     slack   launch capture  start -> end
      13.8          454.67  req_valid -> u_reorder_buffer.count[5]
      25.8          454.25  req_valid -> u_reorder_buffer.count[3]
      25.8  450.83          u_request_stage.request_line[14] -> u_l0_buffer.g_entry[6].u_address_gate.u_icg
      26.9  450.83          u_request_stage.request_line[14] -> u_l0_buffer.g_entry[4].u_address_gate.u_icg
      27.1  450.83          u_request_stage.request_line[14] -> u_l0_buffer.g_entry[5].u_address_gate.u_icg
      28.0  450.83          u_request_stage.request_line[14] -> u_l0_buffer.g_entry[11].u_address_gate.u_icg
      28.4  450.83          u_request_stage.request_line[14] -> u_l0_buffer.g_entry[10].u_address_gate.u_icg
      30.1          454.69  req_valid -> u_reorder_buffer.count[4]
      31.2  450.83          u_request_stage.request_line[14] -> u_l0_buffer.g_entry[2].u_address_gate.u_icg
      31.4          432.47  miss_ready -> u_miss_arbiter.miss_line[6]
      31.6  450.83          u_request_stage.request_line[14] -> u_l0_buffer.g_entry[7].u_address_gate.u_icg
      31.6          453.28  req_valid -> u_request_stage.skid_line[37]
      32.7  450.83   454.90  u_request_stage.request_line[14] -> u_l0_buffer.entry_older[16]
      33.4          432.15  miss_ready -> u_miss_arbiter.miss_line[7]
      33.6          454.69  req_valid -> u_reorder_buffer.count[6]
      33.9  450.83          u_request_stage.request_line[14] -> u_l0_buffer.g_entry[3].u_address_gate.u_icg
      34.4          433.36  miss_ready -> u_miss_arbiter.read_pointer[2][2]
      35.8          472.07  ret_ready -> u_reorder_buffer.u_ram_high.u_macro
      36.0  450.83   454.43  u_request_stage.request_line[14] -> u_l0_buffer.entry_older[33]
      36.2  450.83          u_request_stage.request_line[14] -> u_l0_buffer.g_entry[9].u_address_gate.u_icg

Hold at FF::

     slack   launch capture  start -> end
      12.2   276.60  281.18  u_reorder_buffer.g_tag[25].value[0] -> u_reorder_buffer.head_select[27]
      12.3   259.24  259.24  u_miss_arbiter.miss_line[11] -> u_fill_entry.bus_data[72]
      12.5   280.40  280.19  u_request_stage.request_line[26] -> u_request_stage.skid_line[25]
      12.9   279.99  279.96  u_request_stage.request_line[25] -> u_request_stage.skid_line[24]
      13.0   259.35  259.34  u_miss_arbiter.miss_id[7] -> u_fill_entry.bus_data[50]
      13.0   281.14  281.20  u_request_stage.request_line[14] -> u_request_stage.skid_line[1]
      13.1   276.04  276.55  u_reorder_buffer.g_tag[62].value[4] -> u_reorder_buffer.g_tag[0].value[0]
      13.2   277.55  275.39  u_l0_buffer.entry_valid[11] -> u_l0_buffer.g_entry[10].quad[2]
      13.2   275.67  276.66  u_reorder_buffer.g_tag[8].value[1] -> u_reorder_buffer.g_tag[10].value[1]
      13.3   275.45  276.48  u_reorder_buffer.g_tag[19].value[3] -> u_reorder_buffer.g_tag[29].value[3]
      13.3   274.69  275.67  u_reorder_buffer.g_tag[13].value[3] -> u_reorder_buffer.g_tag[14].value[1]
      13.3   275.89  275.97  u_reorder_buffer.g_tag[62].value[3] -> u_reorder_buffer.g_tag[1].value[3]
      13.3   274.41  275.74  u_reorder_buffer.g_tag[42].value[4] -> u_reorder_buffer.g_tag[40].value[4]
      13.3   275.18  275.61  u_reorder_buffer.g_tag[44].value[2] -> u_reorder_buffer.g_tag[40].value[1]
      13.4   276.28  276.62  u_reorder_buffer.g_tag[60].value[0] -> u_reorder_buffer.g_tag[7].value[0]
      13.5   275.69  276.53  u_reorder_buffer.g_tag[16].value[3] -> u_reorder_buffer.g_tag[29].value[0]
      13.5   274.82  276.53  u_reorder_buffer.g_tag[11].value[2] -> u_reorder_buffer.g_tag[7].value[2]
      13.5   275.48  275.78  u_reorder_buffer.g_tag[19].value[2] -> u_reorder_buffer.g_tag[28].value[2]
      13.5   274.50  274.82  u_reorder_buffer.g_tag[4].value[0] -> u_reorder_buffer.g_tag[5].value[0]
      13.6   259.06  259.11  u_miss_arbiter.miss_line[6] -> u_fill_entry.bus_data[133]

The worst setup path is route8's sign-off path, from the west input port
``req_valid`` (364 ps outside the block) into the reorder buffer's count.
The hold list ends at +12 ps because repair padded every end below its 10 ps
margin; the 20 paths are the margin's, not a skew.

Why a small change moves the tree
=================================

The trunk's branches are evened out on the placement's estimates, then on a
first global route, in rounds that add delay buffers of about 22 ps at SS and
12 ps at FF. After those rounds the nets are routed in full twice more (the
stage's own route and the full route that ends it), and the clock nets take
other ways each time. Trial S1 of the clock plan record shows it on release
1.2's flow with only the chains changed: the branches stood within 10 ps of
each other after the second round, and after the two full routes the east arm
was 20 ps late and the west spine 24 ps early, 77.3 ps of skew. Which arm
comes late depends on how the spine's 700 bus wires crowd the clock's ways,
and so on placement. The gated trees of the L0 buffer add their own part:
their depth and their longest stage follow where the entries' bits land.
Hold repair then pads against whatever skew the moment leaves, which is why
route8 and its trials gave between 3,400 and 6,800 hold buffers.
