eco-3: slew repair and trims on route-5's routed database
=========================================================

The ECO stage of commit 244fc15 on `route-5`'s build, 8 threads. Its steps after
the routing check were run one by one with the committed scripts and the
settings of `flow/eco.mk`, in the order of the stage's recipe: the routing check
itself and the routing ECO were not run again, since their input, `route-5`'s
base database, is the one that `signoff-4`'s stage checked (no fault) and passed
on unchanged as `5_4_eco`.

Extraction of 5_4_eco
---------------------

`flow/eco_extract.tcl`, a session that writes only the SPEF:

.. code-block:: text

   worst slack max 0.26
   worst slack min 3.74
   Max slew violations: 34

Slew repair
-----------

.. code-block:: text

   Slew repair: 34 pins over their limit
   Slew repair: 1 nets: u_lane0/transpose/net4488
   Slew repair: u_lane0/transpose/net4488, 84 loads over 8.4 x 13.5 um, 4 groups
     u_lane0/transpose/atka_slew_buf_18460 at (120.9, 124.6) um drives 21 loads
     u_lane0/transpose/atka_slew_buf_28461 at (119.6, 128.9) um drives 21 loads
     u_lane0/transpose/atka_slew_buf_38462 at (120.0, 131.9) um drives 21 loads
     u_lane0/transpose/atka_slew_buf_48463 at (117.9, 134.1) um drives 21 loads
   max displacement 0.4 u (legalisation of the four buffers, every other cell locked)

The incremental global route and the detailed route took 74 minutes in all: pin
access 7 minutes, then three passes of 33, 32 and 0 minutes with 18, 2 and 0
violations, at a peak of 31.6 GB. The detailed router works over the whole die in
each pass, however small the change, so the repair costs about half of the first
detailed route.

Extraction of 5_5_slew and trims
--------------------------------

.. code-block:: text

   worst slack max 0.25
   worst slack min 3.73
   Max slew violations: 0

   Mean register clock arrival, extracted
     slow  clk  275.9 ps  axi_clk  288.3 ps  apart  +12.4 ps
     fast  clk  173.4 ps  axi_clk  175.4 ps  apart   +2.0 ps
     clkbuf_axi_delay_6427        BUFx12f_ASAP7_75t_R -> BUFx12f_ASAP7_75t_SL, 5.4 ps apart
     clkbuf_axi_delay_6428        BUFx12f_ASAP7_75t_R -> BUFx12f_ASAP7_75t_L, 1.4 ps apart
   After 2 swaps
     slow  clk  275.9 ps  axi_clk  276.8 ps  apart   +0.9 ps
     fast  clk  173.4 ps  axi_clk  172.0 ps  apart   -1.4 ps

   Hold target 8 ps, setup room 30 ps, setup floor 0.25 ps
   Before the trim: worst hold slow 23.49 fast 3.73, worst setup 0.25 ps
   Round 1: 13 paths below 8 ps, 13 cells moved, 0 undone for setup or slew; worst hold slow 25.48 fast 8.03, worst setup 0.25 ps
     SDFHx1_ASAP7_75t_R               11
     BUFx2_ASAP7_75t_R                 2
   Max slew violations after the trims: 0

The split moved setup by 0.01 ps and hold by 0.01 ps. The final stage (the
platform's report and the GDS merge) followed as in the recipe. Sign-off of the
result is `signoff-5`.
