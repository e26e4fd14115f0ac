signoff-7: release 1.0's database under the current shift constraints
=====================================================================

The shift mode's constraints now time `scan_en` as data (`eco1-4`), and release
1.0's configuration reads the same file. `make signoff-1.0` on release 1.0's
rebuilt database (the variant `eco`, bit for bit `clean-2`'s, `eco1-5`) ran the
hand-off views, the whole sign-off and the project checks in 50 min 34 s, and
exited with status 2. The sign-off failed on its record alone, because the record
held the figures of the earlier constraints:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 262 s
   FAIL  record       15 of 17 items passed, 0 s
         fail exceptions: 3, recorded as 4 (within 0.02)
         fail timed_endpoints: 63876, recorded as 51406 (within 1.03e+03)
   SIGNOFF FAIL atka_enc (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, levels, faults

The case analysis on `scan_en` was one of the four exceptions, and the 12,470
scan enables are the new endpoints. Every other figure is as recorded. A second
run with `--record` (14 min 16 s) gives SIGNOFF PASS, 29 checks, and wrote the
two figures into the `atka_enc` rows of runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - Check
     - SS
     - TT
     - FF
   * - setup, shift (`scan_en` to `u_packer/return_data[5]/SE`)
     - +5,713.8 ps
     - +6,775.5 ps
     - +7,263.7 ps
   * - setup, func
     - +0.25 ps
     - +154.3 ps
     - +216.0 ps
   * - hold, func and shift
     - +25.59 ps
     - +15.37 ps
     - +8.03 ps

The project checks of `make signoff-1.0` all passed on the same database: layout,
release 1.0's overflow (0), tree balance (0.9 ps at SS), scan shift (8 chains,
12,470 flip-flops), four-state reset (16 control outputs known) and the views'
read-back (96 arcs within 2 ps at SS, TT and FF), each also failing on its bad
input. The views equal the committed `views/` (rebuilt 4 of 4).

Release 1.0 was released at commit 576cabb with `scan_en` held in shift, and its
release record stands as written (`release-1.0`).
