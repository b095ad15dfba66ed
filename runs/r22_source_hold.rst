r22  Source copies on the half's run, the crossing's hold check restored: top hold at FF under target
=====================================================================================================

1  Run
------

``make signoff`` ran on a clean clone of ``ef8b869`` with an empty build
folder, the layout tool at eight threads and the lock beside the clone, as
for a release. Against run r21's ``ff171a9`` the design commit changes two
things in the design and one in the bench:

- ``ddc_source_select``: the two copies of the source that travel with each
  word load on the free clock, enabled by a register of the half's run, in
  place of the channel's gated clock (DDC specification, section 4.3). After
  a SOURCE load while a channel was stopped, the first two words after its
  resume took the ADC in force before the stop.
- ``constraints/ddc_top.sdc``: the hold exception on the AXI slave's command
  fields into the register file is gone (DDC specification, section 6). In
  scan capture those fields can change at the edge at which the 198 copies
  capture, so the handshake that the exception rested on does not hold.
- The top bench's ``stop_source`` case, the fifth part of the ``stop`` run,
  compares every lane with the model's vectors from the first word after each
  resume. On the RTL before the mend it failed with 76 errors (first
  difference: tile 0, I 15992 where the model gives 15993); on ``ef8b869``
  it passes.

No record commit was made and ``make release`` did not run: the top's hold
at FF missed release 1.3's target, and run r23 repeats the procedure with
the cause mended.

2  Verdicts
-----------

``make signoff`` at ``ef8b869`` (``build/signoff/summary.txt``)::

    commit ef8b8699ff28f7296cfaf6275d907a29cddf038d
    tree clean
    signoff-tile                   812 s  passed SIGNOFF PASS ddc_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    signoff-top                   1507 s  passed SIGNOFF PASS ddc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    ...
    check-flat-timing               51 s  passed
    check-flat-timing-delivered     52 s  passed
    check-idle-power               457 s  passed
    check-stop-proof                 1 s  passed
    report-power-breakdown          21 s  passed
    report-hold-cells               10 s  passed
    exit-bench-final               975 s  passed
    exit-evidence                    0 s  passed

All 23 steps passed (the lines left out are the hand-off, view, floorplan,
utilization, SLVT, scan and reset checks). The final-netlist bench passed
every run, ``stop`` with its ``stop_source`` part included.

3  Figures
----------

==============================================  ===================  ===================
Figure                                          Run r20 (1.3)        Run r22
==============================================  ===================  ===================
Top setup SS / hold FF (sign-off)               +12.3 / +6.743 ps    +18.7 / **+1.381** ps
Tile setup SS / hold FF (sign-off)              +11.5 / +6.249 ps    +11.5 / +6.249 ps
Flat setup SS / hold FF, delivered files        +5.52 / +6.24 ps     +12.33 / +4.57 ps
Top power at TT (sign-off)                      284.301 mW           283.935 mW
Top's own regions, placement / final            61.7% / 63.2%        59.4% / 60.9%
Top's hold cells (ADC, crossing, scan, other)   854 (564, 92, 2,     780 (397, 214, 1,
                                                196)                 168)
Stopped channels; idle ratio                    75.9%; 4.26%         75.89%; 4.31%
SLVT share, tile / top final                    14.0% / 6.1%         14.0% / 6.2%
IR drop, top                                    1.77%                1.69%
==============================================  ===================  ===================

4  The hold miss
----------------

Sign-off's worst hold at FF was +1.381 ps, on ``rst_n`` into
``u_control.pin_rst_n`` and on ADC inputs into the ingress, against at least
+4.7 ps. The routed final repair had read every end at +6.77 ps or more.
The port budgets count from the register nearest the mean clock arrival,
and the SDC chooses it when it is read. The repairs read the SDC before
sign-off's extraction, so they chose on the layout tool's estimates. A probe
on this run's final layout and sign-off's FF extraction, in the layout tool
with the fast corner alone:

=====================================  ===============================================  =============
Order in the session                   Reference register (clock arrival at FF)         rst_n hold
=====================================  ===============================================  =============
Constraints, then extraction (r22)     ``u_register_file.freq[10][10]`` (251.2 ps)      +7.51 ps
Extraction, then constraints           ``g_tile[4].u_egress.jesd_data[3]`` (245.3 ps)   +1.59 ps
=====================================  ===============================================  =============

Sign-off counted from ``u_register_file.read_freq[0]`` at 245.0 ps. ``1c87875``
reads the extraction first in the hold, setup and hold-cell sessions of the
routed repairs (``flow/eco_hold.tcl``, ``flow/eco_setup.tcl``,
``flow/eco_find.tcl``) and ``60d59ad`` does the same in the hold-cell report.
On a development build of ``60d59ad`` from this run's layouts, sign-off's
slack was setup +38.2 / hold +6.445 ps at the top and +11.9 / +6.249 ps at
the tile, with 1,025 hold cells at the top (624 ADC, 223 crossing, 1 scan,
177 other).
