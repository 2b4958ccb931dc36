r07: scan-enable leaves on the final placement
==============================================

``make signoff`` in a fresh clone with an empty build folder. Synthesis
through the tree ran at commit 74b073b, and the ECO stage at commit a20f38f,
whose change to ``flow/eco.tcl`` the ECO had not reached yet when it was
pulled into the clone. The RTL is as frozen at 541489e. The run was stopped
during sign-off, once the slack and electrical checks had failed.

Changes against r06
-------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Change
     - Miss of r06
   * - Tree
     - the scan-enable leaves are built again on the final placement:
       every lower buffer whose loads spread over 80 um goes, and all pins
       below the leaves are grouped by place under new leaves, each on the
       nearest spine (``electrical::scan_enable_leaves``)
     - slew on 28 scan-enable pins, 0.416 ns at SS
   * - ECO
     - a setup repair by sizing at SS in each mode whose setup slack is
       under 20 ps, ahead of the hold repairs
     - setup fell from 17.3 to 4.7 ps when the block was routed again

Synthesis, floorplan and placement gave r06's databases again. The tree
stage regrouped 1,233 pins under 128 leaves in place of 73 and removed 16
lower buffers. Its timing in every mode and corner was r06's to 0.1 ps,
and the worst scan-enable slew at SS, estimated on the placement, fell from
764 to 235 ps with no pin over 320 ps. The route stage took 58 min and left
no router violation.

ECO
---

The routed layout before the ECO, every mode and corner timed alone on the
stage's extraction (ps, failing endpoints in parentheses):

.. code-block:: text

   mode         corner          setup           hold
   long_range   SS           20.8 (0)        9.2 (0)
   long_range   FF          226.7 (0)     -20.5 (70)
   short_range  SS          274.9 (0)        9.2 (0)
   short_range  FF          462.9 (0)     -20.5 (71)
   scan_shift   SS          521.3 (0)       -4.2 (1)
   scan_shift   FF          670.2 (0)     -26.2 (113)

Setup at SS was 20.8 ps, over the 20 ps margin, so no setup repair ran. The
hold repairs added 379, 1 and 50 cells, all of them ``HB4xp67`` delay
cells, and the whole block routed again with no violation in 65 min.

Final layout and sign-off
-------------------------

.. code-block:: text

   mode         corner   setup_ps    hold_ps  setup_n   hold_n
   long_range   ss          -59.9       25.3        9        0
   long_range   ff          215.2        4.4        0        0
   short_range  ff          447.2        6.4        0        0
   scan_shift   ff          671.3        6.2        0        0

Sign-off agreed: setup -62.5 ps in long_range at SS on 9 endpoints, from
``sample_pixel_start`` to ``u_ingress.port_count[2]_reg/D``. Electrical
failed on two pins at SS in every mode, ``hold14168/Y`` (0.353 ns) and
``wire1186/A`` (0.355 ns), both behind delay cells of the ECO. No
scan-enable pin was over the limit any more. Lock, size, structure, bench,
design, equiv, crossings, coverage, placement, grid, lvs, parasitics,
corners and power passed; the run was stopped before drc, routing, ir and
the rest.

The failing path runs through one delay cell of the hold repair:

.. code-block:: text

   Cap   Slew  Delay   Time   Description
    6.4   35.2   16.8  765.5 ^ sample_pixel_start (in)
    8.4  203.8  170.6  936.1 ^ hold14072/Y (HB4xp67_ASAP7_75t_R)
    6.1   46.1   66.8 1002.8 ^ input76/Y (BUFx2_ASAP7_75t_L)

``hold14072`` sits 43 um in from the west edge and drives 8.4 fF of wire to
the port buffer. The hold repair at FF saw only FF setup, where this path
has over 200 ps. The later repair sessions saw the cell at 98 ps, because
the SPEF leaves every net that an earlier repair made or split with its pin
loads alone. With every net estimated from the placement, the same database
gives -122.4 ps at SS; with the hold repairs run again without delay cells,
-6.1 ps (both against +0.4 ps for the routed layout, whose estimate is about
20 ps below its extraction).

Fix
---

Commit 3143399, in the ECO stage only:

- the delay cells stay barred, so hold is repaired with buffers;
- each repair session gives the nets that earlier repairs made or split
  their placement estimate again after reading the SPEF
  (``est::estimate_parasitic_net``);
- the hold repairs in every mode are followed by a setup repair at SS in
  every mode, by sizing alone, and a second hold repair in every mode.

On this run's hold databases without delay cells, the setup session then
saw -10.7 ps at SS in long_range and reached +20.8 ps by two Vt swaps.
Run r08 is this ECO on r07's routed layout.
