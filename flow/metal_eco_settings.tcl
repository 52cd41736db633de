# METAL-ONLY ECO ROUTING
# Top layer of the changed nets, by grade. On the 1.35 GHz base the held nets'
# V6 cuts stand as close as 0.13 um near x = 75 um, and two trials left the
# same V6 cut spacing violation there against a held via, which the router
# cannot move, so its changes stay on M2 to M5. On the 1.5 GHz base the wider
# M5 straps crowd M4 around the header error counter, and the trial left 148
# violations on M2 to M5 but none up to M7, with no V6 fault.
set metal_eco_top_layer [dict get {1350 M5 1500 M7} $::env(GRADE)]
