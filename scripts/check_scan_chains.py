#!/usr/bin/env python3
"""Hold the scan chains of a placed or routed DEF to the stitch rules."""

import argparse
import re
import sys

SCAN_CHAINS = 16
CHAIN_CLOCK = "core_clk"  # the clock of the scan ports in functional mode
FRONT_END_CLOCK = "fe_clk"
FRONT_END_LATCHES = ("scan_lockup_0_0", "scan_lockup_0_1")  # before and after the fe_clk segment of chain 0
FIRST_STAGE = re.compile(r"\bstage1_q")
MUX_SUFFIX = "_scan_mux"
BUFFER = re.compile(r"^(BUF|HB|INV|CKINV)")
SPARE = re.compile(r"^spare_i(\d{3})_")
SPARE_TIED_PINS = {"SDF": ("CLK", "D", "SE", "SI"), "ICG": ("CLK", "ENA", "SE")}

# Scan pins of release 1.0 (4_place.def and final.def agree): layer and centre in um
SCAN_PINS = {
    **{f"scan_in[{chain}]": ("M5", x, 0.042) for chain, x in enumerate(
        (3.18, 17.772, 27.468, 37.26, 46.524, 62.412, 68.316, 77.484,
         88.956, 99.708, 99.948, 99.996, 100.044, 100.092, 99.66, 99.612))},
    **{f"scan_out[{chain}]": ("M5", x, 0.042) for chain, x in enumerate(
        (12.396, 23.916, 31.164, 45.084, 53.052, 67.116, 72.3, 87.564,
         97.788, 99.9, 99.852, 99.804, 99.756, 100.14, 100.188, 100.236))},
}


def unescaped(name):
    return name.replace("\\", "")


def read_generated_clocks(path):
    # Generated clocks defined at a clock gate's output, by instance name
    with open(path) as handle:
        text = handle.read().replace("\\\n", " ")
    clocks = {}
    for line in text.splitlines():
        if not line.strip().startswith("create_generated_clock"):
            continue
        name = re.search(r"-name\s+(\S+)", line)
        pin = re.search(r"get_pins\s+\{?([^\s\]}]+)/GCLK", line)
        if name and pin:
            clocks[pin.group(1)] = name.group(1)
    return clocks


def read_listing(path):
    chains = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 6 and words[0] != "chain":
                chains.setdefault(int(words[0]), []).append(words[2].replace("\\", ""))
    return [chains.get(index, []) for index in range(SCAN_CHAINS)]


def check_chains(design, judge, generated=None, pins=None, listing=None, used_spares=(), chain_flops=None):
    """Trace every chain and judge it. The stitch rules that need the clocks
    (generated), the scan pin table (pins) or the listing run only when given.
    Spare cells are a class of their own: off the chains, with their inputs
    tied, unless listed as used. A used spare flop on a chain counts as a scan
    flop."""
    nets = design["nets"]
    masters = {name: master for name, master, *_ in design["components"]}
    net_of = {(part, pin): net for net, ends in nets.items() for part, pin in ends}

    def loads_behind_buffers(net):
        # Every load that a net reaches directly or through buffers and
        # inverters, with the number of inversions on the way
        found, queue, seen = [], [(net, 0)], set()
        while queue:
            net, inversions = queue.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for part, pin in nets.get(net, []):
                master = masters.get(part, "")
                if BUFFER.match(master) and pin == "A":
                    queue.append((net_of.get((part, "Y")), inversions + master.startswith(("INV", "CKINV"))))
                elif pin != "Y" or part == "PIN":
                    found.append((part, pin, inversions))
        return found, seen

    def scan_loads(net):
        # A flop with asynchronous set or reset takes its scan input through the
        # multiplexer named after it, at B1.
        found = []
        for part, pin, inversions in loads_behind_buffers(net)[0]:
            master = masters.get(part, "")
            if part.endswith(MUX_SUFFIX) and master.startswith("AO22") and pin == "B1":
                found.append((part[:-len(MUX_SUFFIX)], "SI", inversions))
            elif ((part == "PIN" and pin.startswith("scan_out")) or (master.startswith("SDF") and pin == "SI")
                    or (master.startswith("DLL") and pin == "D")):
                found.append((part, pin, inversions))
        return found

    def clock_source(net, generated=None):
        # The port at the root of a clock net, or the generated clock of the
        # first gate on the way that defines one
        for _ in range(64):
            ends = nets.get(net, [])
            drivers = [(part, pin) for part, pin in ends if pin in ("GCLK", "Y") and part != "PIN"]
            if not drivers:
                ports = [pin for part, pin in ends if part == "PIN"]
                return ports[0] if ports else None
            part, pin = drivers[0]
            if generated and pin == "GCLK" and part in generated:
                return generated[part]
            net = net_of.get((part, "CLK" if pin == "GCLK" else "A"))
        return None

    # CHAINS
    chains, faults, odd_hops = [], [], []
    for index in range(SCAN_CHAINS):
        elements, on_chain = [], set()
        net = net_of.get(("PIN", f"scan_in[{index}]"))
        while True:
            loads = scan_loads(net)
            if len(loads) != 1:
                after = elements[-1] if elements else f"scan_in[{index}]"
                faults.append(f"chain {index} {'stops' if not loads else 'forks'} after {after}")
                break
            part, pin, inversions = loads[0]
            if inversions % 2:
                odd_hops.append(f"chain {index} into {part}")
            if part == "PIN":
                if pin != f"scan_out[{index}]":
                    faults.append(f"chain {index} ends at {pin}")
                break
            if part in on_chain:
                faults.append(f"chain {index} loops at {part}")
                break
            on_chain.add(part)
            elements.append(part)
            net = net_of.get((part, "QN" if pin == "SI" else "Q"))
        chains.append(elements)
    judge("scan chains", not faults, faults[0] + (f" and {len(faults) - 1} more" if len(faults) > 1 else "")
          if faults else f"{SCAN_CHAINS} chains from scan_in to scan_out")

    spares = {name for name in masters if SPARE.match(unescaped(name))}
    spares_on_chains = set().union(*chains) & spares
    used_on_chains = {name for name in spares_on_chains
                      if unescaped(name) in used_spares and masters[name].startswith("SDF")}
    scan_flops = {name for name, master in masters.items() if name not in spares
                  and (master.startswith("SDF") or (master.startswith("DFFASRHQN") and name + MUX_SUFFIX in masters))}
    scan_flops |= used_on_chains
    lengths = [sum(1 for part in chain if part in scan_flops) for chain in chains]
    chained = set().union(*chains) & scan_flops
    twice = sum(lengths) - len(chained)
    judge("chained flops", scan_flops and chained == scan_flops and not twice,
          f"{len(chained)} of {len(scan_flops)} scan flops on a chain" + (f", {twice} on two" if twice else ""))
    judge("chain balance", len(lengths) == SCAN_CHAINS and min(lengths) > 0 and max(lengths) - min(lengths) <= 1
          and (chain_flops is None or sum(lengths) == chain_flops),
          f"{len(lengths)} chains of {min(lengths)} to {max(lengths)} flops"
          + (f", {sum(lengths)} in all against {chain_flops}" if chain_flops is not None else ""))

    # SPARE CELLS
    # A spare flop or clock gate stays off the chains with every input on its
    # island's tie-low net. One that an ECO used may take a clock on CLK and
    # data on D (a flop) or ENA (a gate). A used flop that the ECO put into a
    # chain hop is held to the rules of the scan flops instead.
    spare_clocked = sorted(name for name in spares
                           if masters[name].startswith(tuple(SPARE_TIED_PINS)) and name not in used_on_chains)
    stitched = sorted(spares_on_chains - used_on_chains)
    untied = []
    for name in spare_clocked:
        low = f"spare_i{SPARE.match(unescaped(name)).group(1)}_lo"
        kind = next(prefix for prefix in SPARE_TIED_PINS if masters[name].startswith(prefix))
        for pin in SPARE_TIED_PINS[kind]:
            net = net_of.get((name, pin))
            if unescaped(name) in used_spares and pin in ("CLK", "D", "ENA"):
                if pin == "CLK" and clock_source(net) is None:
                    untied.append(f"used spare {name} has no clock on CLK")
                continue
            if net != low:
                untied.append(f"{name} {pin} on {net or 'no net'}, not {low}")
    flops = sum(1 for name in spare_clocked if masters[name].startswith("SDF"))
    if stitched:
        detail = f"spare {stitched[0]} is on a chain"
    elif untied:
        detail = untied[0] + (f" and {len(untied) - 1} more" if len(untied) > 1 else "")
    else:
        detail = (f"{flops} spare flops and {len(spare_clocked) - flops} spare clock gates off the chains and tied"
                  + (f", {len(used_spares)} listed as used" if used_spares else "")
                  + (f", {len(used_on_chains)} used flops on a chain" if used_on_chains else ""))
    judge("spare flops", not stitched and not untied, detail)

    # The shift simulation counts one inversion a flop, so buffers and
    # inverters between two elements must not add an odd number.
    judge("chain inversions", not odd_hops, f"{odd_hops[0]} passes an odd number of inverters" if odd_hops
          else "every hop between chain elements keeps its polarity")

    # A synchronizer's first stage may feed only its second stage and the next
    # scan flop, which must be a plain one: never a multiplexer, a lockup
    # latch or a port.
    def plain(part):
        return masters.get(part, "").startswith("SDF")

    ends = [part for chain in chains for part, following in zip(chain, chain[1:] + ["PIN"])
            if FIRST_STAGE.search(part) and not plain(following)]
    judge("chain ends", not ends, f"{ends[0]} is followed by no plain scan flop" if ends
          else "every synchronizer first stage is followed by a plain scan flop")

    # LOCKUP LATCHES
    crossings, unguarded = 0, []
    for index, chain in enumerate(chains):
        flops = [(position, part) for position, part in enumerate(chain) if part in scan_flops]
        for (before, first), (after, second) in zip(flops, flops[1:]):
            source = clock_source(net_of.get((first, "CLK")))
            if source == clock_source(net_of.get((second, "CLK"))):
                continue
            crossings += 1
            latches = chain[before + 1:after]
            if not (len(latches) == 1 and clock_source(net_of.get((latches[0], "CLK"))) == source):
                unguarded.append(f"chain {index} from {first} ({source}) to {second}")
    judge("lockup latches", not unguarded, f"{unguarded[0]} has no lockup latch on the launching clock" if unguarded
          else f"{crossings} crossings between clock trees, each through a lockup latch")

    # SCAN ENABLE
    loads, tree = loads_behind_buffers(net_of.get(("PIN", "scan_en")))
    reached = {part for part, pin, inversions in loads if pin == "SE" and inversions % 2 == 0}
    reached |= {part[:-len(MUX_SUFFIX)] for part, pin, inversions in loads
                if pin == "B2" and part.endswith(MUX_SUFFIX) and inversions % 2 == 0}
    widest = max((sum(1 for part, pin in nets[net] if part != "PIN" and pin != "Y") for net in tree if net in nets), default=0)
    enabled = scan_flops | {name for name, master in masters.items() if master.startswith("ICG") and name not in spares}
    missing = sorted(enabled - reached)
    judge("scan enable", enabled and not missing,
          f"{len(missing)} scan flops or clock gates not on scan_en, such as {missing[0]}" if missing
          else f"{len(enabled)} scan flops and clock gates on scan_en through {len(tree) - 1} buffers and inverters, "
          f"fanout {widest} at most")

    if generated is not None:
        check_clocks(chains, scan_flops, masters, lambda part: clock_source(net_of.get((part, "CLK")), generated), judge)
    if pins is not None:
        check_pins(design, pins, judge)
    if listing is not None:
        traced = [[part.replace("\\", "") for part in chain] for chain in chains]
        wrong = [index for index in range(SCAN_CHAINS) if listing[index] != traced[index]]
        judge("chain listing", not wrong, f"the DEF's order differs from the listing on {len(wrong)} chains, such as "
              f"chain {wrong[0]}" if wrong else f"the listing gives the order of all {SCAN_CHAINS} chains")
    return chains


def check_clocks(chains, scan_flops, masters, clock_of, judge):
    # CHAIN ENDS
    # The scan ports are timed against core_clk in functional mode.
    wrong = [f"chain {index} {side} on {part} ({clock_of(part)})" for index, chain in enumerate(chains) if chain
             for side, part in (("begins", chain[0]), ("ends", chain[-1]))
             if part not in scan_flops or clock_of(part) != CHAIN_CLOCK]
    judge("chain end clocks", all(chains) and not wrong, wrong[0] if wrong
          else f"every chain begins and ends on a {CHAIN_CLOCK} flop")

    # FRONT-END SEGMENT
    # Every fe_clk flop lies in one run of chain 0, between its two lockup latches.
    front_end = [(index, position) for index, chain in enumerate(chains) for position, part in enumerate(chain)
                 if part in scan_flops and clock_of(part) == FRONT_END_CLOCK]
    faults = []
    if not front_end:
        faults.append(f"no {FRONT_END_CLOCK} flop on a chain")
    else:
        outside = [f"chain {index}" for index, _ in front_end if index != 0]
        if outside:
            faults.append(f"{FRONT_END_CLOCK} flops on {outside[0]}")
        else:
            chain = chains[0]
            first, last = front_end[0][1], front_end[-1][1]
            run = chain[first:last + 1]
            others = [part for part in run if part not in scan_flops or clock_of(part) != FRONT_END_CLOCK]
            if others:
                faults.append(f"the {FRONT_END_CLOCK} flops of chain 0 are split by {others[0]}")
            if first == 0 or chain[first - 1] != FRONT_END_LATCHES[0]:
                faults.append(f"the {FRONT_END_CLOCK} run of chain 0 is not entered through {FRONT_END_LATCHES[0]}")
            if last + 1 >= len(chain) or chain[last + 1] != FRONT_END_LATCHES[1]:
                faults.append(f"the {FRONT_END_CLOCK} run of chain 0 is not left through {FRONT_END_LATCHES[1]}")
    judge("front-end segment", not faults, faults[0] if faults
          else f"{len(front_end)} {FRONT_END_CLOCK} flops in one run of chain 0 between {' and '.join(FRONT_END_LATCHES)}")

    # LATCH NEIGHBOURS
    # The functional constraints bound only fe_clk to and from core_clk, so a
    # hop between a lockup latch and a half_clk flop would be timed as
    # synchronous.
    latches = [(index, position) for index, chain in enumerate(chains) for position, part in enumerate(chain)
               if masters.get(part, "").startswith("DLL")]
    beside = [f"{chain_part} beside {chains[index][position]}" for index, position in latches
              for chain_part in (chains[index][position - 1:position] + chains[index][position + 1:position + 2])
              if chain_part not in scan_flops or clock_of(chain_part) not in (CHAIN_CLOCK, FRONT_END_CLOCK)]
    judge("latch neighbours", latches and not beside, f"{beside[0]}" if beside
          else f"{len(latches)} lockup latches, each between {CHAIN_CLOCK} and {FRONT_END_CLOCK} flops" if latches
          else "no lockup latch on a chain")


def check_pins(design, reference, judge):
    moved = []
    for name, (layer, x, y) in sorted(reference.items()):
        shapes = design["pins"].get(name, [])
        if not any(shape[0] == layer and abs(shape[1] - x) < 1e-3 and abs(shape[2] - y) < 1e-3 for shape in shapes):
            found = f"{shapes[0][0]} ({shapes[0][1]:.3f}, {shapes[0][2]:.3f})" if shapes else "nowhere"
            moved.append(f"{name} at {found}, not {layer} ({x:.3f}, {y:.3f})")
    judge("scan pins", not moved, moved[0] + (f" and {len(moved) - 1} more" if len(moved) > 1 else "") if moved
          else f"{len(reference)} scan pins where release 1.0 placed them")


def main():
    from check_floorplan import Failed, read_def

    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF")
    parser.add_argument("--sdc", required=True, help="functional constraints, for the generated clocks")
    parser.add_argument("--chains", help="chain listing that must give the DEF's order")
    parser.add_argument("--placed", help="placed DEF whose scan pins stand in for the table of release 1.0")
    parser.add_argument("--chain-flops", type=int, help="scan flops that the chains must hold in all")
    parser.add_argument("--used-spares", help="spare cells that an ECO used, one name a line")
    args = parser.parse_args()
    results = []

    def judge(name, passed, detail):
        results.append((name, passed, detail))

    try:
        design = read_def(args.def_file)
        generated = read_generated_clocks(args.sdc)
        if not generated:
            raise Failed(f"{args.sdc} defines no generated clock at a clock gate")
        pins = SCAN_PINS
        if args.placed:
            placed = read_def(args.placed)["pins"]
            pins = {name: shapes[0] for name, shapes in placed.items() if name in SCAN_PINS}
            if len(pins) != len(SCAN_PINS):
                raise Failed(f"{args.placed} lacks scan pins")
        listing = read_listing(args.chains) if args.chains else None
        used = set()
        if args.used_spares:
            with open(args.used_spares) as handle:
                used = {unescaped(line.strip()) for line in handle if line.strip()}
        check_chains(design, judge, generated, pins, listing, used, args.chain_flops)
    except (OSError, Failed, AttributeError, ValueError) as error:
        print(f"FAIL  check_scan_chains could not run: {error}")
        return 1

    for name, passed, detail in results:
        print(f"{'PASS' if passed else 'FAIL'}  {name}: {detail}")
    failed = sum(1 for _, passed, _ in results if not passed)
    print(f"{len(results) - failed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
