clean-2: clean make signoff of commit 576cabb (running)
=======================================================

`make signoff` of a clean clone of commit 576cabb with an empty build folder, 8
threads pinned to 8 cores (`taskset -c 0-7 make signoff NUM_CORES=8`), on
committed files only, started at 08:03 UTC. This record is written while it runs:
the flow to GDS and the ECO stage are done; the hand-off views, the whole sign-off
run and the project's checks have not finished, so it gives no verdict yet.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Peak memory
   * - synthesis
     - 4 min 26 s
     - 0.9 GB
   * - floorplan, grid
     - 1 min 41 s
     - 1.1 GB
   * - placement, scan stitch
     - 18 min 21 s
     - 1.9 GB
   * - clock tree
     - 5 min 43 s
     - 2.1 GB
   * - global route
     - 12 min 37 s
     - 2.8 GB
   * - detailed route
     - 2 h 45 min 42 s
     - 31.1 GB
   * - fill, final report, GDS
     - 8 min 36 s
     - 3.3 GB
   * - ECO stage: sign-off's routing check (0 faults) and routing ECO (nothing to route)
     - 20 min
     - 
   * - ECO stage: extraction
     - 4 min
     - 
   * - ECO stage: slew repair (4 buffers, net u_lane0/transpose/net4488), routed again
     - 1 h 25 min
     - 32.8 GB (router's figure)
   * - ECO stage: extraction, clock and hold trims (13 cells), final report, GDS
     - 14 min
     - 3.4 GB

Detailed routing took 2 h 46 min here against 2 h 16 min in `route-5`, with the
same passes and violation counts (24,883, 2,631, 1,593, 28, 6, 6, 0) and the same
result: the machine ran the same work more slowly (70,945 s of user time against
60,115 s).

Repeatability
-------------

Every database of the flow and of the ECO stage is bit for bit equal to the one
that the stage-by-stage build gave (`route-5` to the GDS, `eco-3` for the ECO
stage), whose whole sign-off is `signoff-5`. sha1 sums, first 20 hex digits:

.. list-table::
   :header-rows: 1

   * - Database
     - clean-2
     - stage-by-stage build
   * - 1_synth.odb (base)
     - e5868f5aa45ffd909a1b
     - e5868f5aa45ffd909a1b
   * - 3_place.odb (base)
     - 47d93514e6d42fd5a778
     - 47d93514e6d42fd5a778
   * - 4_cts.odb (base)
     - c131e8f1a8c7e37ff008
     - c131e8f1a8c7e37ff008
   * - 5_1_grt.odb (base)
     - 6d1dc27cf32199f711b0
     - 6d1dc27cf32199f711b0
   * - 5_2_route.odb (base)
     - 325c491dc7218a9bb431
     - 325c491dc7218a9bb431
   * - 6_final.odb (base)
     - b7fa780b50850cb4a8f2
     - b7fa780b50850cb4a8f2
   * - 5_4_eco.odb (eco)
     - a0386eaf285489e3b7a7
     - a0386eaf285489e3b7a7
   * - 5_5_slew.odb (eco)
     - 10a5f7ec243efde9017b
     - 10a5f7ec243efde9017b
   * - 6_1_fill.odb (eco)
     - e1c7de61f76b8d8ba6e8
     - e1c7de61f76b8d8ba6e8
   * - 6_final.odb (eco)
     - c14af83a569d99fb2bf0
     - c14af83a569d99fb2bf0

