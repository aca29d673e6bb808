=================================================
Run 202: flat timing of the rebuilt tile and top
=================================================

Both levels were rebuilt after run 201: the tile (now 258.714 um wide, setup
+17.3 ps and hold +2.0 ps in its flow) and a top placed on its views. The
pair was timed flat with version 2 by ``make flat-timing``, and with
version 1 into ``build/flat/budget_v1`` by naming the kept budget files::

    make flat-timing FLAT_OUT=build/flat/budget_v1 \
        FLAT_TILE_SDC_func="constraints/cps_tile.sdc constraints/cps_tile_budget_v1.sdc" \
        FLAT_TILE_SDC_shift="constraints/cps_tile_shift.sdc constraints/cps_tile_shift_budget_v1.sdc"

The inputs were copies of the build's files, identified below. Their reports
stay in ``build/flat``.

==============  ================================
File            MD5
==============  ================================
cps_top.v       f915461dedd879f82cf0c90b0e04cc72
cps_top.spef    c49d5f32a116349389a022102d6de9c3
cps_top.def     47a9a0ffa63899b8bec5e575d22e90c4
cps_tile.v      146a52a6e3db402bd87b0a34b559878e
cps_tile.spef   454045dc1b8d95206938928d68316714
cps_tile.def    90d0e7e4da98df7d03e9e4fd43c83767
==============  ================================

Every driver with a load was annotated. The 176 drivers that the annotation
report lists are adder outputs (CON, SN) with no load.

Timing
======

Both modes met timing flat. The figures are listed below.

=============  ==========  ==========  ==========
Mode           Setup SS    TNS SS      Hold FF
=============  ==========  ==========  ==========
func           +14.2 ps    0           +7.8 ps
shift          +340.0 ps   0           +7.8 ps
=============  ==========  ==========  ==========

The worst setup path lies in the top's phase unit and the worst hold path
inside SW::

    Startpoint: u_phase.prod_high[42]$_DFFE_PP_
    Endpoint: u_phase.fifo[158]$_DFFE_PP_                 14.2   slack (MET)
    Startpoint: u_tile_sw/hy_data[28]$_DFF_P_
    Endpoint: u_tile_sw/u_prolong.e_slot[202]$_DFF_P_      7.8   slack (MET)

Port budget
===========

The rebuilt top moved its relays, and version 2 no longer holds on every
port. The port bits over budget are compared below.

=================  ===========  ===========
Mode and corner    Version 1    Version 2
=================  ===========  ===========
func, SS (setup)   52           4
func, FF (hold)    185          81
shift, SS (setup)  32           0
shift, FF (hold)   185          81
=================  ===========  ===========

The misses of version 2, from ``port_groups_func_slow.txt`` and
``port_groups_func_fast.txt``::

    hy_        inp    196     600     154.0     614.4     726.6     -14.4     126.6       1
    hy_corner_ inp     88     600     149.8     618.7     727.5     -18.7     127.5       1
    rs_        inp      4     600     205.2     414.6     590.7     185.4      -9.3       1
    cf_        inp     80     600     126.3     668.6     719.3     -68.6     119.3       1
    hx_        out    120       0      22.1      41.2      27.0     -19.0      33.2      25
    rs_        out    260       0      27.3      40.6      18.5     -10.5      32.6      56

All but one are on the top's side. Its hx and rs relays now need the tile's
outputs held until 27 and 19 ps after the mean at FF, where the budget leaves
them 8 ps, and one port bit each of hy, the corner and cf arrives late. The rs_ready miss (-9.3 ps) is on the tile's side,
where the rebuilt tile's path from the port is 9 ps longer than version 2
allows. Version 2 stays, as the one rebudget that the plan allows, so these
are mended in the layouts: hold buffers at the top on the hx and rs outputs,
the three late relays moved toward their pins, and the rs_ready path of the
tile repaired against version 2 once the tile is rebuilt on it.

Targets
=======

``make check-targets`` on the same pair failed one check. The NW-SW channel
is 12.144 um wide, because the tile pitch is rounded up to the 0.27 um row
(116.22 um to 116.37 um). The SW-SE and SE-NE channels are 11.994 and
11.958 um. Every other target passed, among them the halo link (one relay
register between the tiles' port registers on all 12 links, 4 cycles) and
the spread of the four tiles' mean clock arrival (15.3 ps at SS).

Not checked
===========

Crosstalk is not timed. The tile in this pair was built on version 1, and
has not been through sign-off with version 2.
