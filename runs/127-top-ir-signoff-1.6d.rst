=====================================================
Run 127: the top's ir check again, with signoff 1.6d
=====================================================

Up to this run the top's ir item stood open on a 'tool:' row: the sign-off
command drew each hardened tile's power at one node in the middle of its
supply pins and read 5.88% on VDD and 5.93% on VSS at the tile centres
(runs 116 and 122). The machine now has signoff 1.6d, and the item was tried
again on the routed top of release 1.0, rebuilt by ``make`` from commit
6dc7892 (the release's sources, its DEF the same as run 123's), with
``signoff run signoff/cps_top.toml --only ir``. The bump feed points were
written again from the routed DEF first (``scripts/bump_sources.py``: 84 VDD
bumps with 1,344 points and 63 VSS bumps with 1,008, unchanged).

.. code-block:: text

   signoff 1.6d: cps_top (block, asap7)
   PASS  ir           2 of 2 items passed, 566 s
           note: static, with ideal supplies: VDD at the 1344 points of power.sources; VSS at the 1008 points of power.sources
           note: nothing fails under the pending row cps_top:ir in signoff 1.6d: remove the row if its fault is mended
   drop/VDD  1.6664 % (at most 2), 11.7 mV at u_coarse.u_level3.u_macro (314.09, 154.176)
   drop/VSS  1.5483 % (at most 2), 10.8 mV at u_coarse.u_level3.u_macro (314.09, 153.792)

The worst point is now the level-3 SRAM, with the same figures that run 124
read with the tiles at no power; the tile centres no longer lead. The row
``cps_top:ir`` was taken out of ``signoff/pending``.

Consequences:

- ``make check-tile-feed-ir``, which stood in for the ir check, is no longer
  part of ``make signoff``; it stays as an analysis of the drop under each
  tile placement.
- The project's whole-chip model still reads 2.11% at the worst point of the
  level-3 SRAM's supply pins (run 124), above the top's 2.0%; the sign-off
  command's figure at that SRAM is 1.67%. This stays a listed weakness.
- Release 1.0's own verdict (SIGNOFF OPEN with only ir open, run 123) was not
  rerun as a whole with 1.6d; this run checked the ir item alone.
