=======================
r02 trial placement
=======================

Commit 24314f6 (``COMB_TAPS`` = 3) was the first run through detailed placement: 47,621 logic cells,
core sized at 56% utilization. clk_dsp missed by 0.568 ns at the slow corner, beyond the pre-route limit
of -0.42 ns. The worst paths all ended in the PI stage-3 products and the learning products::

    u_error.s2_error_i[5] -> u_pi.s3_kp_qi[29]          slack -0.568
      0.69 ns clock-to-output, 1.9 ns of fanout buffers (the error fed eight PI multipliers,
      the comb history and the capture), then a full 16 x 16 Booth product of about 5 ns
    u_ff.learn_product_qi[29..31], u_ff.learn_product_qq[29]   slack -0.44

The fix went into the RTL (commit 2796c18). Each 16 x 16 product that stood alone in a stage now
forms two registered 16 x 8 partial products, joined in the next stage, which held only a sum and a
saturation. The stage-2 error, the stage-6 drive and the learning select are registered once per
consumer group so that no copy drives more than a few multipliers. The latency stays nine cycles and the
bench stays bit-exact. The cost was 4,700 cells. Total slack was not kept from this run.
