Run 20: bench times on an idle machine
======================================

Runs 18 and 19 measured the benches' run times only beside layout runs. This
run measured them again on the commit that the README names for release
1.0.1's documents (8c300a4, the same RTL and benches as e02f4b7) on a machine
with nothing else running (load average 1.5 over the last minute, from the
machine's start):

::

  signoff run signoff/trk_top.toml  --only bench --out <scratch folder>
  PASS  bench        17 of 17 items passed, 36 s
  signoff run signoff/trk_part.toml --only bench --out <scratch folder>
  PASS  bench        15 of 15 items passed, 23 s

.. list-table::
   :header-rows: 1

   * - Level
     - RTL simulation, all runs (``rtl_simulation_s``)
     - Runs 18 and 19, loaded machine
   * - ``trk_top``
     - 24.0 s of the 40 s allowed
     - 25.4 to 28.1 s
   * - ``trk_part``
     - 4.1 s
     - 4.3 to 4.4 s

The check's own time (36 s and 23 s) includes compiling the benches. The
pass length of the top bench was 16,896 cycles, as in run 19. Nothing else
was run; no layout or sign-off figure comes from this run.
