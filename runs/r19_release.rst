r19  Release 1.3, second whole run: the top's routing and DRC at the tiles' pins
=================================================================================

1  Run
------

The release procedure of the README ran on a clean clone of design commit
``2b0c41f`` with an empty build folder, the layout tool at eight threads and
the lock beside the clone: ``make signoff``, the same sequence as run r18
(run r18, section 1). It followed three changes made after run r18:

- ``72902a8``: the final repair sizes up the drivers of nets over the slew
  limit on sign-off's extraction (run r18's ``electrical`` failure);
- ``be7c26e``: each sign-off extraction's SPEF has a rule of its own, so that
  later steps no longer rebuild the routed stages (run r18, section 2);
- ``dbb9628`` and ``2b0c41f``: the abstracts carry the vias of their edge
  band as cut obstructions, and obstructions over a signal pin are cut back,
  the pin's in-line stub left out (section 3).

The machine that held the run's build folder was replaced before the run's
reports could be copied, so this record holds no picture and no report
excerpt. Its figures are those read from the run's reports while it went
on; they cannot be read again.

2  Verdicts
-----------

- ``ddc_tile``: SIGNOFF PASS, 27 checks passed.
- ``ddc_top``: SIGNOFF FAIL, 27 checks passed; failed ``lvs`` and ``drc``.
  ``routing`` passed (1,374 s), and so did ``electrical`` (13 of 13 items):
  the slew repair of ``72902a8`` mended run r18's 57 pins. The power report
  gave a wire length of 4.0202e5 um and a cell area of 2,728.7 um2.

No record commit was made and ``make release`` did not run. The later steps
of ``make signoff`` (hand-off, view checks, flat timing, idle power and the
final-netlist bench) had started when the build was lost; three runs of the
final-netlist bench (``hop``, ``hop_runlow``, ``axi``) had given BENCH PASS,
and the rest of their verdicts was not read.

``lvs`` found one short between net ``_0900_`` (tile 8's ``adc_data[22]``,
an M5 pin at tile x 13.92 um) and net ``net1110`` (``cfg_data[17]`` of tiles 8
and 9, an M3 pin at tile x 43.776 um). ``drc`` found two V2.S.2 markers, at
(377.63, 99.03) and (373.02, 98.72) um, corner-to-corner V2 pairs with 23 nm
of M3 end cap.

3  Cause
--------

Tile 8 lies at (335.696, 7.29) um, unflipped, so its top edge is at
y = 99.63 um. The top's router ran net ``_0900_`` on M2, M3 and M4 along the
inside of the tile's edge band (y 98.70 to 99.28 um, x 349.7 to 400.5 um),
where the abstract shows the tile's shapes as drawn and leaves the rest
open. One of its M3 segments, at x 379.485 um from y 98.796 to 98.973 um,
lies on the in-line stub of tile 8's ``cfg_data[17]`` pin, which ``2b0c41f``
had left out of the abstract: that is the short. Its V2 vias next to the
tile's own V2s give the two spacing markers. Run r18's V4 marker came the
same way, from a top M4 wire that ran 21 um along tile 1's band.

The stubs had been left out because, drawn as obstructions (``dbb9628``), a
development route kept three M3 end-of-line markers at the pins' inner
ends, where the pin and the obstruction beside it count as two objects.

4  Attempted fix, taken back out
--------------------------------

``27f0534`` closes the edge band of each abstract on every layer of its
obstructions, except for a column through the band at each signal pin,
widened along the edge up to the centre lines of the neighbouring tracks,
and the supply pins' own shapes. The parent can then run along the band on
no layer, so the hidden stubs and the band's vias are out of its reach. The
tile's abstract gained 252 obstructions. On a development build the top's
router then stopped before routing: no access point on 896 tile pins
(DRT-0073), every one on M3, which the router reaches from M4 above, now
closed.

``ec43bce`` opens the column on every layer above a pin as well, two of
that layer's pitches to each side (VIA34's M4 landing is 40 nm wide), and
keeps the layers below a pin closed. The tile's abstract then had 367
closing obstructions, and the LEF view check found every pin equal to the
final DEF (131 pins, 155 shapes) on a development build. The top's detailed
route with it ended after 11 rounds with 2,977 violations: 1,202 M4 spacing
and 146 M4 end-of-line keep-out markers in the narrow columns between the
spine and the tiles ("more nets than tracks" along the tiles' edges), and
208 V3 cut shorts where the top's via onto an M3 pin meets the tile's own
V3 inside the pin, written as a cut obstruction. The tiles' M3 pins are
joined by their own V3 within the pin, so a parent that reaches them from
M4 lands on that via.

``2f3afba`` takes the closure back out: main's abstracts are those of run
r19 again. The open items are run r19's one short and two V2 markers. Two
ways remain to be tried on a development build: write each pin's stub as an
obstruction that starts 50 nm past the pin's inner end (beyond the
end-to-end spacing of 31 nm, and too short a gap for another net's wire or
via), and close only M1 and M2 in the band, below every pin, so that the
parent places no V2 there.
