=========
Run index
=========

Each run that decided something has a record in this folder. The table below
lists the stage reached and the figures of each run. Area is that of the die.
Tile runs from 006 on give setup at SS and hold at FF, on global-route
estimates at the global stage, on extracted wires after routing, and from the
sign-off command in runs 011 to 015. Overflow counts the gcell edges left over
capacity after the global route's repairs. Runs from 200 on time both levels
flat on routed layouts, with the area of the top's die. Runs 016, 017 and 124 and
runs from 300 on check the function or a model rather than the layout, and
are listed in the second table. Run 125's figures are the ECO stage's
placement estimates and its routing violations. Run 128's first row is the
flow's extraction of the repaired ECO, its second a whole sign-off run of
the same layout in the working build (every check passed but levels and
record, which need the tile's own run and recorded figures). Run 129 is the
clean make signoff of release 1.1, whose top row is the ECO top. Runs 019
and 130 are release 1.2: their first rows are the first gated layouts at
global route (gates from four bits), their second rows the signed-off
layouts. Runs 020, 131 and 206 are release 1.2 as recorded, with the flat
margins, from a clean make signoff of commit 4e3c320. Runs 021, 132 and 207
are release 1.3, on the denser grid: their last rows are the release, from a
clean make signoff of commit 7bf4499, and the rows before them are the
layouts tried on the way (the first top row by the sign-off command's slack
check of a partial run, the second by its slack check alone). The flat rows
of run 207 break the port budget in the first, third and fourth layouts (1,
2 and 2 port bits). Runs 022, 133 and 208 are release 1.3.1, built
from the RTL with the ring and the tile's pr\_ port mended.

===  =====  =========  ========  ========  =========  ========  =======  ==========
Run  Level  Stage      WNS (ps)  TNS (ps)  Hold (ps)  Overflow  DRC      Area (um²)
===  =====  =========  ========  ========  =========  ========  =======  ==========
000  tile   synthesis  not run   not run   not run    not run   not run  not run
001  tile   placement  -188.4    -21,788   +20.4      0         not run  31,922
002  tile   placement  -160.6    -22,314   +16.5      not run   not run  31,630
003  tile   placement  -57.5     -2,162    +16.5      13        not run  31,630
004  tile   placement  -22.6     -307      +16.9      1         not run  31,648
005  tile   placement  -113.3    -2,628    +15.5      not run   not run  32,109
006  tile   global     -2.2      -2        +10.3      2         not run  28,802
007  tile   global     +8.9      0         +9.2       1         not run  28,337
008  tile   GDS        +11.2     0         +0.1       3         0        27,834
009  tile   GDS        +17.2     0         +9.2       1         0        25,407
010  tile   GDS        +23.0     0         +9.8       2         0        26,952
011  tile   sign-off   +25.9     0         +10.3      0         0        26,963
012  tile   sign-off   +25.9     0         +10.3      0         0        26,963
013  tile   sign-off   +18.9     0         +7.3       1         0        26,958
014  tile   sign-off   +21.8     0         +7.5       0         0        26,963
015  tile   sign-off   +23.3     0         +10.0      0         0        26,952
018  tile   sign-off   +23.3     0         +10.0      0         0        26,952
019  tile   global     -34.0     -590      +9.9       4         not run  26,952
019  tile   sign-off   +6.2      0         +12.7      2         0        26,952
020  tile   sign-off   +13.5     0         +8.2       2         0        26,952
021  tile   sign-off   +13.8     0         +6.4       0         not run  26,952
021  tile   sign-off   +24.2     0         +8.1       0         not run  26,952
021  tile   sign-off   +24.2     0         +9.6       0         0        26,952
022  tile   sign-off   +20.8     0         +10.7      0         0        26,952
100  top    placement  -604.8    -174,340  +30.2      not run   not run  120,867
101  top    placement  -161.3    -16,066   +29.6      not run   not run  120,867
102  top    placement  -445.9    -75,305   +31.4      not run   not run  173,736
103  top    placement  -358.9    -42,757   +33.9      not run   not run  176,119
104  top    placement  +28.7     0         +33.1      27,498    not run  159,590
105  top    placement  +34.0     0         +34.3      16,540    not run  151,058
106  top    placement  +6.6      0         +23.1      1,431     not run  151,099
107  top    GDS        +21.3     0         +3.6       1,372     0        151,099
108  top    GDS        +11.2     0         +3.7       85        0        151,099
109  top    GDS        +25.4     0         +12.6      105       0        151,120
110  top    sign-off   +17.4     0         +11.5      80        0        151,099
111  top    sign-off   +27.3     0         +13.3      32        0        151,120
112  top    sign-off   +18.3     0         +12.5      1         not run  151,038
113  top    GDS        +18.8     0         +9.5       1         not run  151,038
114  top    GDS        +8.2      0         +13.3      1         not run  151,038
115  top    GDS        +14.2     0         +12.9      14        not run  151,018
116  top    sign-off   +22.7     0         +12.8      14        fail     151,018
118  top    sign-off   +22.7     0         +12.8      14        0        151,018
119  top    sign-off   +22.7     0         +12.8      14        0        151,018
121  top    GDS        +15.9     0         +12.7      145       0        151,018
122  top    sign-off   +23.1     0         +12.5      145       0        151,018
123  top    sign-off   +23.1     0         +12.5      145       0        151,018
125  top    ECO route  -8.2      not run   +12.3      not run   96       151,018
125  top    ECO GDS    -191.6    -7,557    +12.7      not run   0        151,018
126  top    ECO route  not run   not run   not run    not run   737      151,018
128  top    ECO GDS    +17.3     0         +12.7      not run   0        151,018
128  top    ECO sign.  +20.5     0         +12.5      not run   0        151,018
129  top    sign-off   +20.5     0         +12.5      not run   0        151,018
130  top    global     -90.0     -7,481    -19.8      not run   not run  151,018
130  top    sign-off   +1.3      0         +6.2       2         0        151,018
131  top    sign-off   +17.8     0         +12.2      1         0        151,018
132  top    sign-off   +10.0     0         +14.0      1         not run  151,018
132  top    sign-off   +9.6      0         +12.3      1         not run  151,018
132  top    sign-off   +13.6     0         +10.2      1         0        151,018
133  top    sign-off   +12.0     0         +9.8       1         0        151,018
200  flat   GDS        +13.9     0         +9.9       not run   not run  151,120
201  flat   GDS        +13.9     0         +9.9       not run   not run  151,120
202  flat   GDS        +14.2     0         +7.8       not run   not run  151,099
203  flat   GDS        +15.7     0         +8.6       not run   not run  151,018
204  flat   GDS        +15.9     0         +8.6       not run   not run  151,018
205  flat   GDS        +2.0      0         -0.6       not run   not run  151,018
206  flat   GDS        +4.3      0         +10.1      not run   not run  151,018
207  flat   GDS        +10.2     0         met        not run   not run  151,018
207  flat   GDS        +15.6     0         +10.3      not run   not run  151,018
207  flat   GDS        +9.4      0         met        not run   not run  151,018
207  flat   GDS        +9.5      0         met        not run   not run  151,018
207  flat   GDS        +9.5      0         +10.3      not run   not run  151,018
208  flat   GDS        +15.1     0         +6.9       not run   not run  151,018
===  =====  =========  ========  ========  =========  ========  =======  ==========

The runs that check the function are listed below.

===  ======================================  ==============================================
Run  Subject                                 Result
===  ======================================  ==============================================
016  scan shift through the routed levels    all 4 tile and 21 top chains shift
017  functional mode with scan_in moving     the sweeps run matches the model on the routed
                                             netlists; scan_en high for 4 cycles fails it
300  remedies for the lowest-mode remainder  level 3 over-relaxed with its mean removed,
                                             0.6% of the mode left, frame 1,872,582 cycles
124  drop model against the sign-off ir      the whole difference at the level-3 SRAM lies in
     check                                   the solvers' SRAM load; 1.67% and 1.55% when
                                             solved as the check solves it
127  the top's ir check with signoff 1.6d    still open: 5.88% and 5.93% at the tile centres
                                             with the tile's own run; a first pass had the
                                             tiles at no power (no tile run in that build)
===  ======================================  ==============================================
