Pad list
========

The chip has 64 pads in an LQFP-64, 16 on each side. Each side is divided
into 16 equal slots between the corner cells, and a pad sits in the middle of
its slot. Slots count from west to east on the north and south sides and from
south to north on the east and west sides. The floorplan script reads the
table below from ``doc/pad_list.csv`` and fails if a pad is missing from the
netlist or has another cell.

Every pad cell is 80 x 180 um. The kit's pad cells carry no bond pad, so a
70 x 70 um bond pad is placed on the outer edge of each one, and the seal ring
lies 70 um further out. With a core box of side S, the die side is
S + 2 x 423.36 um and the slot pitch is (die side - 640 um) / 16. For the
present core box of 3,084.48 um the die is 3,931.20 um and the pitch
205.70 um.

Signal pads use ``sg13g2_IOPadIn`` for inputs and ``sg13g2_IOPadOut30mA`` for
outputs, since every output drives a board load of up to 10 pF. Supply pads
are ``sg13g2_IOPadVdd``, ``sg13g2_IOPadVss``, ``sg13g2_IOPadIOVdd`` and
``sg13g2_IOPadIOVss``. Gaps between pads are closed with I/O filler cells, so
no two supply pads abut.

The northeast quarter of the core is empty, so the pads in north slots 8 to 15
and east slots 8 to 15 face the notch. The north ones are all core supplies.
East has 12 signals and 4 supplies, so the supplies take the top four slots
and ``disp_data[7:4]`` the four below them. Their wires run south in the gap
between the core and the pad ring, never through the notch.

.. csv-table:: Pads by side and slot
   :file: pad_list.csv
   :header-rows: 1
