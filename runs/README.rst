Runs
====

Every run that decided something has a record beside this table. Figures at
placement come from ideal clocks, and every timing figure rests on the SRAMs'
typical-only Liberty views with the 10% derate, so they are estimates. The
pictures here are written by ``make runs-pictures`` from the databases of the
runs they show.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS
     - Overflow
     - DRC
     - Area
   * - `01 <01-code-nco-synthesis.rst>`__
     - 0a03df2
     - code_nco alone
     - synthesis
     - +7 (estimate)
     - 0
     - not run
     - not run
     - not run
     - 190.3 um2, 1,545 cells
   * - `02 <02-first-synthesis.rst>`__
     - 0a03df2
     - trk_part
     - synthesis
     - +2 (estimate)
     - 0
     - not run
     - not run
     - not run
     - 6,841 um2 with macros, 12,149 cells
   * - `03 <03-top-synthesis-reset-bound.rst>`__
     - b2a0a21
     - trk_top
     - synthesis
     - -1,031 before, -78 after
     - see record
     - not run
     - not run
     - not run
     - 18,200 cells
   * - `04 <04-reset-crossing.rst>`__
     - 698b8a0
     - trk_top
     - placement, crossing check
     - not judged
     - not judged
     - not run
     - not run
     - not run
     - 2 crossing items failed
   * - `05 <05-trial-placement.rst>`__
     - f1a6ace
     - trk_part
     - placement, global route
     - +35.6
     - 0
     - not run
     - 0
     - not run
     - 2,310.1 um2 of cells, 14,209 cells
   * - `05 <05-trial-placement.rst>`__
     - f1a6ace
     - trk_top
     - placement, global route
     - +68.2
     - 0
     - not run
     - 0
     - not run
     - 3,450.9 um2 of cells, 22,633 cells
   * - `06 <06-partition-route-signoff.rst>`__
     - 0c026dd
     - trk_part
     - routed, whole sign-off (OPEN)
     - +70.9
     - 0
     - +10.8 (FF)
     - 0
     - 0 judged
     - 2,446.4 um2 of cells, 15,674 cells
   * - `07 <07-mutants.rst>`__
     - b0bd188
     - both
     - mutants and coverage
     - not judged
     - not judged
     - not judged
     - not judged
     - not judged
     - top 26/30 and 18/20, partition 28/30 and 17/20
   * - `08 <08-padding-trunks.rst>`__
     - a6afcc5
     - trk_part
     - routed
     - +58.7
     - 0
     - +11.6 (flow)
     - 0
     - 0
     - 2,442.6 um2 of cells, 15,657 cells
   * - `09 <09-partition-signoff.rst>`__
     - a6afcc5
     - trk_part
     - whole sign-off, PASS
     - +68.2
     - 0
     - +11.3 (FF)
     - 0
     - 0 judged
     - 2,442.6 um2 of cells, 15,657 cells
   * - `10 <10-top-route-signoff.rst>`__
     - 00f6200
     - trk_top
     - whole sign-off, FAIL (ir)
     - +90.2
     - 0
     - +9.5
     - 0
     - 0 (router)
     - 3,920.4 um2 of cells, 28,271 cells
   * - `11 <11-top-ir.rst>`__
     - 133bd49
     - trk_top
     - routed, power and IR checks only
     - +80.9 (flow)
     - 0
     - +9.5 (flow)
     - 0
     - 0 (router)
     - IR 5.3% VDD, 5.7% VSS (limit 2%)
   * - `12 <12-review-cases.rst>`__
     - 3a9d14a
     - both
     - testbench, five review cases
     - not judged
     - not judged
     - not judged
     - not judged
     - not judged
     - 3 of 5 cases fail before the RTL change, all pass after
   * - `13 <13-both-levels-signoff.rst>`__
     - 543f275
     - both
     - whole sign-off of both levels
     - +55.7 (part), +59.8 (top)
     - 0
     - +9.7 (part), +8.9 (top)
     - 0
     - 0
     - 2,473.8 and 3,960.4 um2 of cells, 15,675 and 28,782 cells
   * - `14 <14-outline.rst>`__
     - 7e296d7
     - trk_part
     - three arrangements placed, two routed, partition sign-off
     - +29.9 to +35.8 placed, +48.1 and +59.8 routed
     - 0
     - +10.3 and +10.9 routed
     - 1 to 4 tracks after placement
     - 0
     - 2,359 to 2,383 um2 placed
   * - `15 <15-top-outline-sums.rst>`__
     - 0d47deb
     - both
     - whole sign-off of both levels on the 1.6:1 outline
     - +66.2 (part), +85.5 (top)
     - 0
     - +7.0 (part), +9.1 (top)
     - 0
     - 0 (980 at the top with the 64 um spine)
     - 2,442.3 and 4,750.2 um2 of cells, 15,510 and 35,443 cells
   * - `16 <16-handoff-views.rst>`__
     - e0d6c43
     - both
     - hand-off views read back, on the databases of run 15
     - +57.2 flat (own extraction)
     - 0
     - +9.3 flat (FF)
     - not run
     - not run
     - as run 15
   * - `17 <17-release.rst>`__
     - 487b0fb
     - both
     - release 1.0: clean checkout to GDS, sign-off with the release bars, hand-off views read back
     - +66.2 (part), +85.5 (top)
     - 0
     - +7.0 (part), +9.1 (top)
     - 0
     - 0
     - as run 15 (layouts identical)
   * - `18 <18-bench-gaps.rst>`__
     - e02f4b7
     - both
     - testbenches, unit bench, proof and mutants on the RTL of release 1.0
     - not judged
     - not judged
     - not judged
     - not judged
     - not judged
     - no fault found; top mutants 29/30 and 19/20
   * - `19 <19-release-1.0.1.rst>`__
     - e02f4b7
     - both
     - release 1.0.1: clean checkout to GDS, sign-off with the release bars, hand-off views read back
     - +66.2 (part), +85.5 (top)
     - 0
     - +7.0 (part), +9.1 (top)
     - 0
     - 0
     - as run 15 (layouts identical)
   * - `20 <20-bench-time-idle.rst>`__
     - 8c300a4
     - both
     - bench checks alone on an idle machine
     - not judged
     - not judged
     - not judged
     - not judged
     - not judged
     - top RTL runs 24.0 s, partition 4.1 s
   * - `21 <21-release-1.0.1-rebuild.rst>`__
     - 5feb89f
     - both
     - release 1.0.1 rebuilt from its commit on a replacement machine, sign-off with the release bars
     - +66.2 (part), +85.5 (top)
     - 0
     - +7.0 (part), +9.1 (top)
     - 0
     - 0
     - as run 19
   * - `22 <22-balanced-scan-chains.rst>`__
     - d4fafe7
     - trk_top (partition rebuilt byte for byte)
     - balanced scan chains: top from global placement to sign-off, targets and hand-off views
     - +77.0 (top)
     - 0
     - +9.3 (top)
     - 0
     - 0
     - top 4,717.4 um2 cells, 35,116 cells
   * - `23 <23-release-1.1.rst>`__
     - d4fafe7
     - both
     - release 1.1: clean checkout to GDS, sign-off with the release bars, hand-off views read back
     - +66.2 (part), +77.0 (top)
     - 0
     - +7.0 (part), +9.3 (top)
     - 0
     - 0
     - as run 22 (layouts identical)
   * - `24 <24-spare-cells.rst>`__
     - 8e8fe4a
     - both
     - spare cells: partition from global placement, top from synthesis, to sign-off, targets and pictures
     - +49.3 (part), +68.5 (top)
     - 0
     - +4.5 (part), +8.9 (top)
     - 0
     - 0
     - part 2,505.5 um2, 16,089 cells; top 4,848.7 um2, 36,484 cells
   * - `25 <25-eco-rehearsal.rst>`__
     - 1fa6f9b
     - trk_part
     - a metal-only fix on a spare NAND2, sign-off of eight checks
     - +49.3 (part, unchanged)
     - 0
     - +4.5 (part, unchanged)
     - 0
     - 0
     - cells unchanged, 5 nets routed again
   * - `26 <26-release-1.2.rst>`__
     - 9c7261f
     - both
     - release 1.2: clean checkout to GDS, sign-off with the release bars, hand-off views read back
     - +49.3 (part), +68.5 (top)
     - 0
     - +4.5 (part), +8.9 (top)
     - 0
     - 0
     - as run 24 (layouts identical)
   * - `27 <27-overrun-metal-eco.rst>`__
     - 733f674
     - both
     - release 1.2.1 in the work tree: release 1.2's base rebuilt, the overrun fix as a metal-only ECO of the partition, sign-off, targets, hand-off views
     - +49.3 (part), +68.5 (top)
     - 0
     - +4.5 (part), +8.9 (top)
     - 0
     - 0
     - cells unchanged, 5 nets routed again in the partition, top unchanged
   * - `28 <28-top-eco-rehearsal.rst>`__
     - 733f674
     - trk_top
     - a metal-only fix of the top's status logic on two spares, sign-off of eight checks
     - +68.5 (top, unchanged)
     - 0
     - +8.9 (top, unchanged)
     - 0
     - 0
     - cells unchanged, 6 nets routed again, 13 other nets moved
   * - `29 <29-release-1.2.1.rst>`__
     - 9b365cc
     - both
     - release 1.2.1: clean checkout, release 1.2's base rebuilt, the ECO applied, sign-off with the release bars, hand-off views read back
     - +49.3 (part), +68.5 (top)
     - 0
     - +4.5 (part), +8.9 (top)
     - 0
     - 0
     - as run 27 (layouts identical)
   * - `30 <30-bridge-reset-respin.rst>`__
     - 97779a1
     - both
     - the register bridge's reset mark and the partition's ``scan_en`` budget, both levels laid out again, sign-off with recorded figures, targets
     - +49.6 (part), +72.9 (top)
     - 0
     - +0.9 (part), +6.0 (top)
     - 0
     - 0
     - 15,827 and 35,832 cells routed, 2,493.8 and 4,803.9 um2
   * - `31 <31-release-1.3.rst>`__
     - 3a7e632
     - both
     - release 1.3: clean checkout to GDS, sign-off with the release bars, hand-off views read back
     - +49.6 (part), +72.9 (top)
     - 0
     - +0.9 (part), +6.0 (top)
     - 0
     - 0
     - as run 30 (layouts identical)
   * - `32 <32-release-1.3.1.rst>`__
     - d9ce048
     - both
     - release 1.3.1: documents only, no build input changed since 3a7e632
     - as run 31
     - as run 31
     - as run 31
     - not run
     - not run
     - as run 31
