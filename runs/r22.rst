r22: the flow with the new global-route adjustments and the shift mode's scan_en
=================================================================================

r22 is ``make signoff`` in a clean clone of commit 3e554e2, started at
02:28 UTC on 2026-12-31 into an empty build folder on a machine with 15
cores at 2.0 GHz. It is the first run of the flow whose global route holds
back 0.3 of Metal2 and 0.2 of Metal3 (commit c77d9d2) through to the
detailed route, and the run whose sign-off is to time ``scan_en`` in the
``shift`` mode (commit 3e554e2: only ``test_mode`` is held by case
analysis there). The commits after 3e554e2 change documents, the bench's
workload and its expected data, none of them a flow source.

The run had not reached sign-off when this record was written; what it
reached is below.

Stage times
-----------

This machine takes 1.5 to 2 times as long as r20's for the same stage
(placement 1,237 s against 728 s, clock tree 2,477 s against 1,610 s)::

   synthesis                    131 s
   floorplan                     18 s
   global placement              78 s
   scan                           3 s
   placement                  1,237 s
   clock tree                 2,477 s
   global route               2,046 s
   detailed route             not finished (started 04:08 UTC)

Up to the global route the run repeats r19 and r21e: the tree stage ends
at +0.884 ns setup and -3.149 ns hold (r18, r19), and the global route,
the stage of r21e, ends at +0.075 ns setup, TNS 0, +0.050 ns hold
(r21e +0.074 and +0.051 ns), from a first route of -2.666 ns (TNS
-40.9 ns), with no overflow and 10.68 m of guides. Its closing slew and
capacitance report lists 124 pins.

scan_en in the shift mode
-------------------------

A probe (OpenSTA in OpenROAD, not committed) timed the ``shift``
constraints of commit 3e554e2 and those before it on r22's
``route_global.odb``, with wire estimates from placement (the flow's own
figures above use the global route's wires):

.. code-block:: text

                                     scan_en free (3e554e2)   scan_en held at 1 (before)
   setup WNS, slow                   +3.77 ns                 +4.24 ns
   scan_en to SCE, setup, slow       +3.77 ns (disp_data[1], falling-edge flop)   not timed
   scan_en to SCE, hold, fast        +0.11 ns (xbar queue_word[3][6])             not timed
   hold WNS, fast                    -0.44 ns, 47 paths       -0.44 ns, 47 paths

The hold paths under 0 are the same 47 with both constraints, from the
placement estimate; the flow's hold repair on the global route's wires
leaves +0.050 ns. The free enable adds no hold miss; its setup is the new
worst path of the mode, since the falling-edge display flops capture it
half a shift period after the others. These are estimates; the sign-off
on the routed chip gives the figures.

Detailed route
--------------

``make route`` (``flow/route.tcl``, 12 threads, end iteration 20) on the
global route above. The router's violations by pass, against r19's on
its global route with the old adjustments:

.. code-block:: text

   pass        0        1        2       3       4       5       6       7
   r22    97,921   54,063   51,501   7,760   3,596   2,725   2,292   2,010
   r19    75,891   29,151   27,918   2,166     773     528     272     179

After pass 5 the 2,725 were shorts on Metal4 (949), Metal5 (770),
Metal2 (282) and Metal3 (105), Metal spacing on Metal2 (255), Metal5
(148) and Metal4 (123), and 40 cut spacing on Via4; the wire stood at
8.63 m (Metal2 2.06, Metal3 2.81, Metal4 1.72, Metal5 1.80, TopMetal1
0.25 m), where r19's finished route had 9.13 m (Metal2 1.81, Metal3
2.61, Metal4 2.07, Metal5 2.42, TopMetal1 0.22 m). The shorter wire is
the detours that the new adjustments took away. Two thirds of the
violations lie on Metal4 and Metal5, where the router now lays less wire
than on r19, and a fifth on Metal2. The Metal4 shorts hardly fall from
pass to pass (949, 887 and 858 after passes 5, 6 and 7; Metal5 770, 663
and 593), while the Metal2 ones do (282, 218, 139). After pass 7:
shorts Metal4 858, Metal5 593, Metal2 139, Metal3 56; spacing Metal2
115, Metal5 107, Metal4 72, TopMetal1 19, Metal3 18; cut spacing Via4
30. Passes 5, 6 and 7 took 12, 21 and 21 minutes (12 threads). Where
the markers lie is not known yet: the router writes its report at the
end of the stage.

The session that ran r22 ended during pass 8, so the detailed route was
stopped there; it runs again from the saved
``route_global.odb``, and the ECO, the GDS and the sign-off follow it.

What is open
------------

- The detailed route, ECO, GDS and sign-off of r22. The sign-off is the
  first to time ``scan_en`` in ``shift`` (FP-9), and its failing items
  give the per-item rows of ``signoff/pending`` (FP-11).
- Whether the new adjustments pay at the detailed route: passes 0 to 7
  leave 1.3 to 11 times r19's violations, mostly Metal4 and Metal5
  shorts that hardly fall. The global route's gcell grid showed Metal4
  across the west street at 12 to 15 of 15 tracks already on r19
  (``runs/r21.rst``), and the nets that no longer go round now cross
  the street; that the shorts lie there is a guess until the router's
  report is read. If the route ends far above r19's 2 markers, the next
  step is to judge, at global route, adjustments between r19's and
  r21e's or a Metal4 adjustment in the street, with the detours and the
  street's usage side by side.

After r22
---------

r22's detailed route was not run again. Commit 4b2cdb8 set the
adjustments back to 0.5 and 0.35, and r23 (``runs/r23.rst``) ran the
global route and the detailed route again from r22's tree in the same
clone; its detailed route ended with 2 markers after 20 passes, as
r19's did.
