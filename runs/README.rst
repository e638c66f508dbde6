.. ===========================================================================
.. README.rst : run table and run records
.. ===========================================================================

=====================
Fruiteater-TMC runs
=====================

``runs.csv`` holds one line for each run and stage that was judged. Slacks
are at the slow corner (SS, 0.63 V, 100 C) in ps, with the 5% derates and
30 ps setup and 10 ps hold uncertainty of the constraints; hold is the worst
over the slow and fast corners. Overflow is the global router's final
overflow and DRC the router's violation count. The area is the cell area at
synthesis and the core area in layout. Each run that decided something has
a record below, named in the table's last column. A commit written as
A/B is commit A with the floorplan regions of commit B, and a commit
followed by + carries the trial's own change, which its record gives.

* ``trial_synthesis.rst``: first synthesis of both levels and the choice of
  ``STUBS_PER_STATION``.
* ``tile_1.rst``: first layout of the lane tile, to routed GDS and views.
* ``tile_2.rst``: the lane tile with the added pipeline stages.
* ``top_1.rst``: first placement of the top, and the stages it called for.
* ``top_2.rst``: the top with the added stages, placed and clock tree built.
* ``top_3.rst``: the top with the region changes and the second tile's views.
* ``top_congestion.rst``: the top's channel congestion, its cause, and the region changes that cut it by 41%.
* ``signoff_tile.rst``: the lane tile's full sign-off runs (SIGNOFF PASS,
  tile-2 and tile-3).
* ``top_channels.rst``: the channels split by station pair, the tile's pins
  on both edges and its M6 corridors, trial by trial, down to 8,729 tracks
  of overflow.
* ``top_4.rst``: the first routed top, its misses and the routed repair.
* ``flat_timing.rst``: both levels timed flat, met in every mode and corner
  after the routed repair.
* ``signoff_top.rst``: the top's full sign-off runs (SIGNOFF FAIL on runs
  top-4 and top-5, with the IR sum).
* ``target_check.rst``: the floorplan and scan target check on bad inputs.
* ``scan_and_reset.rst``: scan shift through every chain and the reset
  check from X, with their bad inputs.
* ``top_5.rst``: the top rebuilt for the reset stages, two positions of
  the south channel's stub stage, the routed repair with and without its
  clock moves, and the final stage's clock slew fix.
* ``review_2.rst``: the directed runs for the second design review's five
  cases, each on the design and on a mutant with the fault.
* ``tile_mutants.rst``: the seven survivors of the lane tile's mutation
  check, two now caught by new vectors (93.3% of all mutants) and five that
  reach no port of the top.
* ``top_6.rst``: the causes of run top-5's overflow and placement timing,
  the duplicate check moved into the tiles, the tile's pins and the top's
  regions trial by trial, down to 35 tracks of overflow, and the routed,
  repaired and signed-off top.
* ``top_7.rst``: where run top-6's 35 tracks of global-route overflow lie
  (the north channel's east end), twelve trials and the router's own spread
  there, and the tile built for area (run tile-6, utilization 61.0%) with
  the top built on it (run top-7), whose flat timing missed by 23.2 ps, so
  neither was kept.
* ``top_8.rst``: the southern stages' feeds, the duplicate exchange of
  lanes 3 and 4, the muon collection and the stub links, 36 trials down to
  5 tracks of global-route overflow, and the routed top on that floorplan
  (run top-8) with its routed repair's margin for flat timing.
* ``top_9.rst``: the top's own clock tree, its balance at both corners and
  its trials at the global route after the tree (run top-9).
* ``top_10.rst``: the tile's area report and the isolation row taken from
  the stored pseudorapidity (run tile-6, 60.0%), the tile's pins frozen,
  the constraints read after the wires, the demand at the overflowing
  edges, and run top-10's trials down to a global route without overflow.
* ``top_11.rst``: the top laid out again on the mended register port (run
  top-11), the twelve trials at the global route after the tree, which
  ends 2 tracks over the router's margin, and the final clock-slew fix.
