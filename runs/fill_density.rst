Fill density against the kit's rules
====================================

The fill of route_05 met every density rule, but Activ covered 35.2% of the
die against a minimum of 35%, and GatPoly 15.9% against 15%. A rebuild or an
ECO could have turned either into a DRC failure. The fill now works to a
target band on every layer that has a density rule, and fails when a layer
ends outside its band.

Rules and targets
-----------------

The kit's density rules, in percent of the die (global) or of any
800 x 800 um window, and the bands that the fill must reach:

.. list-table::
   :header-rows: 1

   * - layer
     - global rule (min, max)
     - window rule (min, max)
     - global target
     - window target
   * - Activ
     - AFil.g 35, AFil.g1 55
     - AFil.g2 25, AFil.g3 65
     - 36.5 to 50
     - 29.5 to 60
   * - GatPoly
     - GFil.g 15
     - none
     - at least 16
     - none
   * - Metal1
     - M1.j 35, M1.k 60
     - M1Fil.h 25, M1Fil.k 75
     - 40 to 55
     - 30 to 70
   * - Metal2 to Metal5
     - M2.j to M5.j 35, M2.k to M5.k 60
     - M2Fil.h to M5Fil.h 25, M2Fil.k to M5Fil.k 75
     - 40 to 55
     - 30 to 70
   * - TopMetal1, TopMetal2
     - TM1.c, TM2.c 25, TM1.d, TM2.d 70
     - none
     - 30 to 65
     - none

The metals keep 5 points from every rule. Activ and GatPoly can only be
filled outside the cell outlines (cells, fillers, macros and pads), which
leave 16.2% of the die free, and both cannot gain more at once. We set
1.5 points of margin on Activ and 1 point on GatPoly, which is below the 3 to
5 points we wanted. These margins still hold against an ECO or a rebuild.
Without any fill the cells cover 32.2% of the die with Activ and 10.5% with
GatPoly (the fill's check on the merged GDS), so the fill adds 4.7 and 5.7
points. An ECO moves a few hundred of the 40,248 cells and changes those
figures by hundredths of a point. A rebuild keeps the frozen outline and the
macro and pad places, which set the free area.

The script measures the die as the kit does (the seal ring's boundary), and
every window on a 50 um step from each edge of the die, which includes the
kit's own windows.

Changes to the fill
-------------------

- Each layer's band is set in the fill script, and ``--target`` overrides a
  global band. The script prints each layer against its rules and band and
  exits non-zero when one is missed. ``--check`` measures a GDS without
  filling it.
- Metal squares are placed 0.8 um apart. Boxes are then taken out of every
  tile that is over its aim (50% on Metal1 to Metal5, 60% on the top metals).
  Sparse tiles are filled densely, so the lowest windows rise.
- Activ and GatPoly fill are squares of 4.8 um, then 1.6 and 1.4 um, in place
  of 3.4 um squares and 5 x 1.4 um bars. Activ gets 36% of each 60 um stripe
  of the free area and the edges nearest the cells, and GatPoly the rest. The
  old fill gave every fourth tile to Activ.
- The old script merged fill and drawn metal and read the area off the
  merged polygons, which overlapped around the power rings. Its figures were
  up to 7 points too high for Metal5 (56.5% against the kit's 49.8%). The
  script now clips the merged layer to the die, and its figures match the
  kit's to 0.05 points.

Results
-------

Before: route_05's ``final.gds`` from the flow. After: the new fill on a copy
of route_05's ``merged.gds`` (``build/fill_work``, 6 processes, 5 min 23 s
wall, 24 min CPU). Both are measured by the fill's check and by the kit's
density deck (``run_drc.py --density_only``). The two agree on every layer.
Windows are from the fill's check.

.. list-table::
   :header-rows: 1

   * - layer
     - before, kit
     - after, script
     - after, kit
     - after, windows
   * - Activ
     - 35.25
     - 36.9
     - 36.86
     - 29.8 to 47.4
   * - GatPoly
     - 15.87
     - 16.2
     - 16.17
     -
   * - Metal1
     - 46.36
     - 43.0
     - 42.96
     - 42.1 to 56.7
   * - Metal2
     - 46.00
     - 41.2
     - 41.17
     - 31.2 to 48.2
   * - Metal3
     - 50.83
     - 48.1
     - 48.06
     - 33.3 to 57.6
   * - Metal4
     - 53.18
     - 50.9
     - 50.87
     - 39.8 to 59.8
   * - Metal5
     - 49.84
     - 52.4
     - 52.43
     - 42.0 to 68.7
   * - TopMetal1
     - 47.11
     - 45.6
     - 45.64
     -
   * - TopMetal2
     - 40.97
     - 40.1
     - 40.11
     -

On route_05's fill the script's check gives Activ windows down to 29.6%, and
Metal3 and Metal5 windows down to 28.5 and 28.9%. All three are inside the
kit's rules but below the window targets. The kit's density deck passed both
GDS files::

    KLayout DRC Check Passed: No DRC violations detected in the layout.

The kit's main deck was run on the filled GDS with the filler tables and the
tables of the same layers (activfiller, gatpolyfiller, metalnfiller,
topmetal1filler, topmetal2filler, activ, gatpoly, metal1, metaln, topmetal1,
topmetal2), 4 processes, in 6 min 14 s. It found no violation. Among the
rules it ran are AFil.c, AFil.c1, AFil.d, AFil.e, GFil.d, GFil.e, GFil.i,
MFil.c, TM1Fil.c and TM2Fil.c.

``make fill-bad`` passed in 3 min 52 s on the filled copy. The check passed
the copy and failed on both bad inputs::

    fill: FAIL density outside its target band: Activ, Activ windows
    fill: FAIL density outside its target band: GatPoly

Release build
-------------

The release 1.0 build (clean checkout at 5f7a701) filled its own routed GDS
with the same script and reached every band (Activ 36.9%, GatPoly 16.2%,
metals 41.2 to 52.4%, the lowest 800 um window 29.8% on Activ). Its whole
sign-off run, with the kit's main and extra-rules decks, found no DRC
violation, so the filler width and spacing rules (AFil.a, AFil.b, GFil.a to
GFil.c, GFil.j, the MnFil.a1 and MnFil.b rules, TM1Fil.a, TM1Fil.b, TM2Fil.a,
TM2Fil.b) hold on the new fill (run record *Release 1.0: closure and release
runs*).

Not run
-------

- Activ and GatPoly do not reach a 3 point margin. That needs more area for
  device fill than the keep-outs leave. The standard-cell fillers alone cover
  23.5% of the die.
