Runs
====

One row for each run that decided something. Setup is at SS and hold at
FF, both with 5% derates and the SDC's uncertainties. Placement rows use
ideal clocks. Area is standard-cell area without fill, taps or macros.
Each level's own record in this folder gives the paths and the causes.

.. list-table::
   :header-rows: 1

   * - level
     - commit
     - stage reached
     - setup WNS / TNS (ps)
     - hold WNS (ps)
     - global-route overflow
     - router DRC
     - area (um2)
     - record
   * - tile
     - 2cb281f
     - placement
     - -6.0 / -15.3
     - not timed
     - not run
     - not run
     - 3,975
     - ``wmf_tile_route.rst``
   * - tile
     - 1a36c65
     - detailed route, GDS
     - +9.4 / 0
     - +6.6
     - 7 edges over the adjusted capacity only
     - 0
     - 4,143
     - ``wmf_tile_route.rst``
   * - tile
     - b219ab3
     - whole sign-off, SIGNOFF PASS
     - +15.3 / 0
     - +6.2
     - none
     - 0
     - 4,143
     - ``wmf_tile_signoff.txt``
   * - top
     - scripts before 864cd80, not committed
     - placement, regions as fences
     - down to -1,800 / not recorded
     - not timed
     - not run
     - not run
     - not recorded
     - ``wmf_top_place.rst``
   * - top
     - fc8975a
     - placement
     - +23.8 / 0
     - not timed
     - none
     - not run
     - 2,426
     - ``wmf_top_place.rst``
   * - top
     - e8fc87c
     - detailed route, GDS
     - -41.2 / -419
     - +3.1
     - none
     - 0
     - 2,937
     - ``wmf_top_route.rst``
   * - top
     - e8fc87c, scratch settings
     - detailed route, no port-flop lead
     - -113.9 / -7,963
     - +5.4
     - none
     - 0
     - not recorded
     - ``wmf_top_ports.rst``
   * - top
     - 04c91cc
     - whole sign-off, not complete when recorded
     - -45.1 / -567
     - met
     - none
     - 0
     - 2,937
     - ``wmf_top_signoff.txt``
