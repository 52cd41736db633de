Runs
====

``runs.csv`` has one row for each run of the flow that decided something, and
each such run has a short record beside it. Its columns are these.

``commit``
    The commit the run was made from. A plus sign means that the change of
    the run's record was on top of it and was committed after.

``stage``
    The last stage that ran: placement with a trial global route, the clock
    tree, or detailed routing.

``wns_ps``, ``tns_ps``
    Worst and total setup slack at the slow corner over all clocks, after
    repair, on placement estimates, or on extracted wires once a run is
    routed. ``met`` stands where the report of that time gave no figure above
    zero.

``hold_ps``
    core_clk hold at the fast corner. Up to placement the clocks are ideal and
    hold is not repaired, so it means little. From the clock tree on it is
    the slack after hold repair, with the clocks propagated.

``trial_route_wns_ps``
    core_clk setup at the slow corner on the trial route's wires, or for a
    routed run on the global routes before their repair.

``overflow_tracks``
    The trial route's overflow of the capacity reduced by half on M2 to M7. No
    run so far had a gcell edge without a real free track. For a routed run it
    is the overflow of the global route, whose capacity is not reduced.

``drc``
    The router's violations after detailed routing, empty for runs that stop
    before it.

``area_um2``
    Standard cells and taps.

``instances``
    Placed instances without macros and fill, taps and repair buffers
    included. Rows up to placement have no clock tree buffers.
