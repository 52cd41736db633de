# SPARE CELLS
# Each island holds one gate of every kind that a late change commonly needs,
# two scan flops and a clock gate, with its own tie cells. Every name starts
# with the prefix, which is how later stages, the scan steps and the checks
# tell spares apart. The composition and the reaches are kept in spares.json,
# which the spare check reads too.
set spare_settings [exec python3 -c {
import json, sys
settings = json.load(open(sys.argv[1]))
library = settings["library"]
types = " ".join(f"{entry['type']} {entry['master']}{library} {entry['count']}" for entry in settings["island"])
pins = {"tiehi": "H", "tielo": "L"}
ties = " ".join(f"{kind} {master}{library} {pins[kind]} {settings['tie_nets'][kind]}"
                for kind, master in settings["ties"].items())
extra = " ".join(f"{entry['type']} {entry['master']}{library} {entry['count']}" for entry in settings["extra"]["island"])
print(f"prefix {settings['prefix']} types {{{types}}} ties {{{ties}}} reach {settings['reach_um']} "
      f"map_reach {settings['mapping_reach_um']} extra_units {{{' '.join(settings['extra']['units'])}}} "
      f"extra_types {{{extra}}}")
} $::env(FLOW_DIR)/spares.json]
set spare_prefix [dict get $spare_settings prefix]
set spare_types [dict get $spare_settings types]
set spare_ties [dict get $spare_settings ties]
set spare_reach [dict get $spare_settings reach] ;# um, Manhattan, from a logic cell's origin to the centre of a complete island
set spare_map_reach [dict get $spare_settings map_reach] ;# um, Manhattan, from a new gate's pins to the spare that takes it

# The units whose likeliest change is a 16-bit saturation need ten NAND2-class
# gates within the mapping reach, where three islands give nine, so every
# island in reach of their cells takes the extra cells.
set spare_extra_units [dict get $spare_settings extra_units]
set spare_extra_types [dict get $spare_settings extra_types]

# Islands are laid on a lattice of diamonds of this radius, which covers the
# plane, and filled in wherever a macro or a row end pushed one away. The
# margin below the reach covers the sampling step and the legalizer's moves.
set spare_lattice 17.92 ;# um
set spare_cover 19.5 ;# um
set spare_sample 1.0 ;# um

proc is_spare {inst} {
    string match $::spare_prefix* [$inst getName]
}
