.. ===========================================================================
.. flat_timing.rst : both levels timed flat across the hierarchy
.. ===========================================================================

=============================================
Flat timing across the hierarchy
=============================================

1. Run
======

``make flat-timing`` at commit f9bf438, on the final netlists of tile-3 and
top-4 after the routed repair, four threads. The script reads both
netlists, the top's SPEF and the tile's SPEF once for each of the 12
copies (``read_spef -path u_tile_k``), with the top's constraints of each
mode, at the slow and fast corners, one corner a session. The 216
unannotated drivers are all without loads (open outputs of adder cells and
unused top inputs); no net is partly annotated. The four sessions took
about 8 minutes together.

2. Results
==========

The summary of the run is given below, as the script writes it.

::

    mode   corner  setup WNS  setup TNS  failing   hold WNS  failing  unannotated
                          ps         ps    setup         ps     hold         nets
    func   SS            0.4        0.0        0       11.9        0          216
    func   FF          169.5        0.0        0        9.7        0          216
    shift  SS           87.3        0.0        0       11.9        0          216
    shift  FF          534.6        0.0        0        9.7        0          216

    Timing met in every mode and corner.

The worst paths across the tile boundary in the functional mode at the
slow corner are listed below.

=====================================  ===========  ==========
Boundary                               Setup slack  Hold slack
=====================================  ===========  ==========
top register to tile input             +0.4 ps      +98.0 ps
tile output to top register            +4.5 ps      +29.0 ps
SRAM to tile input                     +314.6 ps    +131.1 ps
tile output to SRAM                    +349.0 ps    +139.6 ps
=====================================  ===========  ==========

The same script on the layout before the routed repair (run top-4, first
final views) gave setup -228.7 ps on 245 endpoints and hold -64.9 ps on
1,001 endpoints at the slow corner (SRAM read data into the tiles' window
registers), and hold -7.4 ps on 9 endpoints at the fast corner.

3. Checks of the script
=======================

The script was seen to fail on a missing SPEF, an empty netlist, the SPEF
of another design (29,877 nets without parasitics), a netlist of another
design, a time-out and a missing report line. With the tile read alone as
the top it reproduced the flow's own tile figures at both corners.
