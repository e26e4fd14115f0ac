clean-1: clean make signoff of commit 4f422d9, stopped in detailed routing
=========================================================================

`make signoff` of a clean clone of commit 4f422d9 with an empty build folder, 8
threads pinned to 8 cores. Its purpose was the clean run that
closes the block; it was stopped about 80 minutes in, in the first pass of detailed routing,
once `signoff-4` showed that the ECO stage of that commit could not pass sign-off,
since the stage's new scripts (commit 244fc15) had to be proved on `route-5`'s
build first and two detailed routes of 31 GB each do not fit the machine's 48 GB
side by side.

What it showed: each of the five databases compared below is bit for bit equal to `route-5`'s,
which had been built stage by stage from the same stage inputs. The sha1 sums of
the databases (first 20 hex digits):

.. list-table::
   :header-rows: 1

   * - Database
     - clean-1
     - route-5
   * - 1_synth.odb
     - e5868f5aa45ffd909a1b
     - e5868f5aa45ffd909a1b
   * - 3_2_place_iop.odb
     - 978785077f99c9773d75
     - 978785077f99c9773d75
   * - 3_place.odb
     - 47d93514e6d42fd5a778
     - 47d93514e6d42fd5a778
   * - 4_cts.odb
     - c131e8f1a8c7e37ff008
     - c131e8f1a8c7e37ff008
   * - 5_1_grt.odb
     - 6d1dc27cf32199f711b0
     - 6d1dc27cf32199f711b0

The stages took: synthesis about 5 minutes, floorplan and placement about 30,
the tree 5 (317 s for 4_1_cts) and global routing 12 (744 s); detailed routing had
reached 70% of its first pass with 8,509 violations after 23 minutes at 25 GB.
The flow repeats exactly at a fixed thread count up to global routing; detailed
routing was not compared.
