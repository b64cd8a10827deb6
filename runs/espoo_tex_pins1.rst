=======================================
pins1: the top's pins from the pin table
=======================================

From trial B2 of the clock plan (run record clock2) on, the top's layout
places every signal pin from ``flow/espoo_tex/pins.csv`` (*ESPOO-TEX design
specification*, Release 1.3, Pin plan), and the pin placer finds nothing
left to place. The table was written by ``make pin-plan`` from the
floorplan numbers of route8, whose outline the release keeps.

Pin check
=========

``make check-pins-espoo_tex`` compares the final DEF with the table:

- route8 of release 1.2 (its pins from the pin placer)::

    FAIL pins: moved: ret_data[9] stands at west M4 23.532 um, the table gives west M4 27.324 um
    FAIL pins: moved: 491 more
    FAIL pins: espoo_tex.def against pins.csv: 501 moved

  Every west and east pin moves, and none of the 115 north pins.
- trial C4, the flow of commit ``fe59158``::

    PASS pins: all 616 signal pins of espoo_tex stand as pins.csv gives them (name, edge, layer, position)

The self-test (``make check-pins-selftest``, in CI) sees a moved, a missing,
an added pin, a pin on another layer, an unparsed line and a missing DEF
each fail with its own message.

Paths from the west edge
========================

route8's worst setup path at sign-off (+16.4 ps at SS) ran from the input
``req_valid``, which has 364 ps outside the block, through the accept gate
and a chain of full adders into ``u_reorder_buffer.count``. Its pin stood at
y 102.2 to 110.1 um among the AHB corner's logic. In the table, ``req_valid``
stands at y 76.092 um beside ``ret_ready`` (75.324 um), and in C4 the count
registers stand at x 7.7 um, y 88.3 to 93.2 um.

The clock survey of C4 (top alone with the bank views, functional mode, SS)
puts no ``req_valid`` path among the 20 worst, the last of which has
+107.9 ps. The worst path is now the
other input of the count:

==========================================================  =========  =========
path at SS                                                  route8     C4
==========================================================  =========  =========
``req_valid`` to ``u_reorder_buffer.count[5]``              +13.8 ps   over +108
``ret_ready`` to ``u_reorder_buffer.count[4]``              --         +75.8 ps
``miss_ready`` to ``u_miss_arbiter`` read pointers          +34.4 ps   +90.4 ps
==========================================================  =========  =========

Both inputs still go through the full-adder chain of the count, so the count
limits the top's setup. Part of the gain is the repair of setup up to 40 ps
that came with the clock plan, not the pins alone.
