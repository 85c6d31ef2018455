Synthesis: array registers keep their RTL names
===============================================

The sign-off's rtl check on r2 matched 1,754 of 12,494 registers and ten
line buffer inputs only partly to the RTL. The cause was in synthesis.
The memory step inside Yosys's ``synth`` widens an array that is written
whole into a few wide words, and the log of r2's synthesis shows it for
eight arrays:

.. code-block:: text

   Widening base width of memory b_sample in ... g_lane[1].u_lane by factor 8.
   Widening base width of memory c_nibble in ... g_lane[1].u_lane by factor 8.
   Widening base width of memory queue_data ... by factor 4.
   Widening base width of memory queue_word ... by factor 4.

So the 16 entries of 13 bits of ``b_sample`` became two words of 104 bits,
and the netlist's ``b_sample[0][100]`` held the RTL's ``b_sample[7][9]``.
The registers that read them (``c_word``, ``c_covered``, ``out_data``,
``slot_data``, ``req_data``) then failed as well, and the line buffer's
read address, whose flops synthesis had merged with a renamed
``fetch_word``, had no partner.

We now map every array to one register per element before ``synth``
(``proc`` and ``memory -nowiden`` in ``flow/synth.tcl``), so the memory
step inside ``synth`` finds nothing to widen.

.. list-table::
   :header-rows: 1

   * - Synthesis
     - Cells
     - Area (um2)
     - Flip-flops paired by name with an RTL bit
   * - before (same netlist as r2)
     - 74,639
     - 1,354,589
     - 10,544 of 12,807
   * - after
     - 74,288
     - 1,353,329
     - 12,804 of 12,807

The three left over are recoded state bits of ``wedge_setup`` and
``vid_in``. On the new netlist, linked but not placed,
``signoff run signoff/psc_chip.toml --only rtl`` passed every item
(538 s): 12,990 of 13,024 registers and 2,900 of 2,900 macro inputs
proved equal to the RTL, and 64 random runs of 20,000 cycles showed no
difference. 34 compare points, mostly ``sample_window`` tag bits, rest on
the random runs. Place and route, scan, equiv and gatesim have not run on
this synthesis yet, so the rtl row stays open until a layout is built
from it.
