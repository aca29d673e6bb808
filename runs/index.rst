=========
Run index
=========

Each run that decided something has a record in this folder. The table below
lists the stage reached and the figures of each run. Area is that of the die.

====  =====  =========  ========  ========  =========  ========  =======  ==========
Run   Level  Stage      WNS (ps)  TNS (ps)  Hold (ps)  Overflow  DRC      Area (um²)
====  =====  =========  ========  ========  =========  ========  =======  ==========
001   tile   placement  -188.4    -21,788   +20.4      0         not run  31,922
002   tile   placement  -160.6    -22,314   +16.5      not run   not run  31,630
003   tile   placement  -57.5     -2,162    +16.5      13        not run  31,630
004   tile   placement  -22.6     -307      +16.9      1         not run  31,648
005   tile   placement  -113.3    -2,628    +15.5      not run   not run  32,109
100   top    placement  -604.8    -174,340  +30.2      not run   not run  120,867
101   top    placement  -161.3    -16,066   +29.6      not run   not run  120,867
102   top    placement  -445.9    -75,305   +31.4      not run   not run  173,736
103   top    placement  -358.9    -42,757   +33.9      not run   not run  176,119
104   top    placement  +28.7     0         +33.1      27,498    not run  159,590
105   top    placement  +34.0     0         +34.3      16,540    not run  151,058
====  =====  =========  ========  ========  =========  ========  =======  ==========
