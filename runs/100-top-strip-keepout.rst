=====================================================
Run 100 to 102: top placement and the strip keep-out
=====================================================

The top was synthesized at full size (51,052 cells, 13,998 flops, SLVT 7.7%)
with the four tiles and four SRAMs as macros, floorplanned as the L, scan
swapped and stitched (four core chains of about 3,450 flops, one ring chain of
200), and globally and detail placed. Timing is at SS with placement
parasitics and ideal clocks. Runs 100 and 101 used the plan's 230 x 92 um tile
outline, and run 102 the abstract written from the tile's run 003 placement
(280.26 x 112.86 um). The tile's timing view is an estimate in every run
(ports registered, 150 ps clock to output, 60 ps setup), so slack at the tile
ports is an estimate too.

Cause
=====

In run 100 the placer filled the strip under the notch with coarse logic
(32.8%) and spread u_coarse along its whole length. The worst path ran from
``u_coarse.u_operator.draw_q[3]`` to ``u_coarse.u_operator.dd_low[34]``, and an
earlier run of the same floorplan showed ``u_operator.tag_pipe[5][3]`` at
x = 638 um, 400 um east of the restriction logic it feeds, with three long-wire
buffers in the path::

    u_coarse.u_restrict.pair_word[70]$_DFFE_PP_/D  929.64  1852.63  -922.99 (VIOLATED)

Fix
===

A blockage with a 15% density limit covers the strip during global
placement, and is removed before legalization, which rejects the taps under
it. The placement density rose from 0.55 to 0.65 so that the coarse logic
packs around the macros. The results are compared below.

=====  ===============  ========  ===========  ==========  =========  ==========
Run    Tile outline     Keep-out  WNS (ps)     TNS (ps)    Hold (ps)  Strip util
=====  ===============  ========  ===========  ==========  =========  ==========
100    230 x 92         no        -604.8       -174,340    +30.2      32.8%
101    230 x 92         yes       -161.3       -16,066     +29.6      8.5%
102    280.26 x 112.86  yes       -445.9       -75,305     +31.4      1.6%
=====  ===============  ========  ===========  ==========  =========  ==========

In run 101 the worst paths start at den_valid, whose 48-bit enable fans out
to ``u_loader.in_beat`` in the band above NW, about 100 um from the pins.
In run 102 the top area is 40% larger, and the worst paths stay inside
u_coarse::

    u_coarse.u_prolong.weighted[23]$_DFF_P_/D   927.82  1373.69  -445.87 (VIOLATED)
    u_coarse.u_operator.dd_low[33]$_DFF_P_/D    921.13  1350.59  -429.46 (VIOLATED)

Synthesis estimated these paths at 1 ps of slack, so most of the loss is wire
across the spread coarse logic.

Open
====

- The flow check fails on 152 unconstrained endpoints: the tied-off upper
  bits of each tile's pr_data (24 a tile) and flops of u_coarse.u_lane and
  u_coarse.u_operator whose D input is constant.
- The cell count is over the specification's ceiling of 35,200.
- Global routing of the strip (design review R9), the clock tree and the
  static drop were not run.
