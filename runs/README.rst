Runs
====

``runs.csv`` has one row for each run of the flow that decided something, and
each such run has a short record beside it. Its columns are these.

``commit``
    The commit the run was made from. A plus sign means that the change of
    the run's record was on top of it and was committed after.

``stage``
    The last stage that ran. The flow ends at placement and a trial global
    route.

``wns_ps``, ``tns_ps``
    Worst and total setup slack at the slow corner over all clocks, on
    placement estimates, after repair. ``met`` stands where the report of that
    time gave no figure above zero.

``hold_ps``
    core_clk hold at the fast corner with ideal clocks, before any hold
    repair. It means little until the clock tree is built.

``trial_route_wns_ps``
    core_clk setup at the slow corner on the trial route's wires.

``overflow_tracks``
    The trial route's overflow of the capacity reduced by half on M2 to M7. No
    run so far had a gcell edge without a real free track.

``drc``
    Empty, since no run reaches detailed routing.

``area_um2``
    Standard cells and taps.

``instances``
    Placed instances without macros and fill, taps and repair buffers
    included. No clock tree is built yet, so its buffers are missing.
