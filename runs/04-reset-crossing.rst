Run 04: reset crossing check on the placed top
==============================================

The sign-off crossing check was run on the placed top (698b8a0 constraints,
placed netlist before b2a0a21). Eleven of thirteen items passed and two failed:

::

  FAIL reset/rst_n      rst_n reaches part_rst_n and top_rst_n past its synchronizer
  FAIL reset/rst_adc_n  rst_adc_n reaches 100 registers of u_adc_pack past its synchronizer

Synthesis had mapped the scan bypass mux of each reset synchronizer to an
OA222 whose function ignores rst_in_n with scan_mode at 0, but whose cone
still holds the pin, so the structural search saw the raw reset reach logic
past the two flops. The bypass was removed (b2a0a21), so the synchronized
reset is the second flop's output alone. The two rows stand in signoff/pending
until the next placed top is checked.
