Density of the block without fill
=================================

The kit's density rules were run once on the base's GDS, to show what the
chip's fill step must add over the block. The block has no metal or active
fill of its own, so the run is expected to fail; it is not part of the
block's sign-off. Command, on the GDS of the base built by the flow of commit
6d63689 (2 threads, 12.7 minutes):

.. code-block:: text

   python3 $PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py \
     --path=seamark_dhc.gds --topcell=seamark_dhc --density_only --density_thr=2

.. code-block:: text

   Activ      Density % = 31.39%  [Min = 35.00%,  Max = 55.00%]
   GatPoly    Density % = 21.86%  [Min = 15.00%]
   Metal1     Density % = 25.75%  [Min = 35.00%,  Max = 60.00%]
   Metal2     Density % = 16.83%  [Min = 35.00%,  Max = 60.00%]
   Metal3     Density % = 20.52%  [Min = 35.00%,  Max = 60.00%]
   Metal4     Density % = 18.11%  [Min = 35.00%,  Max = 60.00%]
   Metal5     Density % = 13.23%  [Min = 35.00%,  Max = 60.00%]
   TopMetal1  Density % = 11.85%  [Min = 25.00%,  Max = 70.00%]
   TopMetal2  Density % =  0.00%  [Min = 25.00%,  Max = 70.00%]
   Violated rules are : {'TM2.c', 'AFil.g', 'M1Fil.h', 'M4Fil.h', 'M3Fil.h',
   'M1.j', 'TM1.c', 'M2.j', 'M5.j', 'M2Fil.h', 'M5Fil.h', 'M4.j', 'M3.j'}

Every layer but GatPoly is under its minimum, and no layer is over its
maximum. The whole-block figures are averages; the rules also apply per
window, which this run reports only as violated rules. The ECO revision
differs by a few hundred cells and was not run. What the chip must do is in
the integration notes, "Metal fill and density".
