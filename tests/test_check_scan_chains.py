#!/usr/bin/env python3
import os
import re
import subprocess
import sys
import tempfile
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PLATFORM = os.path.join(ROOT, "build", "flow", "platform")
LEFS = ["tech7.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
        "fakeram_256x128.lef", "fakeram_256x64.lef", "fakeregfile_64x64.lef"]
CHAIN_JUDGES = ("scan chains", "chained flops", "chain balance", "chain ends", "lockup latches", "scan enable")


def small_design(fault=None):
    """A placed DEF of 16 chains of two flops each, with one fault at most."""
    components, nets = [], {}

    def add(name, master):
        components.append(f"    - {name} {master} + PLACED ( 10000 10000 ) N ;")

    def join(net, part, pin):
        nets.setdefault(net, []).append(f"( {part} {pin} )")

    add("gate", "ICGx1_ASAP7_75t_L")
    join("core_clk", "PIN", "core_clk")
    join("core_clk", "gate", "CLK")
    join("gated_clk", "gate", "GCLK")
    join("fe_clk", "PIN", "fe_clk")
    add("enable_buffer", "BUFx2_ASAP7_75t_L")
    join("scan_en", "PIN", "scan_en")
    join("scan_en", "enable_buffer", "A")
    join("scan_en_1", "enable_buffer", "Y")
    join("scan_en_1", "gate", "SE")
    if fault == "tied_gate":
        add("idle_gate", "ICGx1_ASAP7_75t_L")
        add("tie", "TIELOx1_ASAP7_75t_L")
        join("gated_clk", "idle_gate", "CLK")
        join("idle_clk", "idle_gate", "GCLK")
        join("zero", "tie", "L")
        join("zero", "idle_gate", "SE")

    for chain in range(16):
        count = 4 if fault == "unbalanced" and chain == 9 else 2
        flops = [f"c{chain}_f{index}" for index in range(count)]
        if fault == "synchronizer_end" and chain == 5:
            flops[-1] = "u_sync.stage1_q$_DFF_P_"
        net = f"scan_in[{chain}]"
        join(net, "PIN", net)
        for index, flop in enumerate(flops):
            add(flop, "SDFHx1_ASAP7_75t_L")
            join("scan_en_1", flop, "SE")
            front_end = index == 0 and (chain == 0 or (fault == "no_lockup" and chain == 7))
            join("fe_clk" if front_end else "gated_clk", flop, "CLK")
            if fault == "broken" and chain == 3 and index == 1:
                net = f"{flop}_qn"
            join(net, flop, "SI")
            net = f"{flop}_qn"
            join(net, flop, "QN")
            if chain == 0 and index == 0:
                add("lockup", "DLLx1_ASAP7_75t_L")
                join("fe_clk", "lockup", "CLK")
                join(net, "lockup", "D")
                net = "lockup_q"
                join(net, "lockup", "Q")
        add(f"out_buffer_{chain}", "BUFx2_ASAP7_75t_L")
        join(net, f"out_buffer_{chain}", "A")
        join(f"scan_out[{chain}]", f"out_buffer_{chain}", "Y")
        join(f"scan_out[{chain}]", "PIN", f"scan_out[{chain}]")

    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN prs_engine ;",
             "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 100000 100000 ) ;",
             "ROW ROW_0 asap7sc7p5t 2160 2160 N DO 1772 BY 1 STEP 54 0 ;",
             f"COMPONENTS {len(components)} ;", *components, "END COMPONENTS", f"NETS {len(nets)} ;"]
    lines += [f"    - {net} {' '.join(ends)} + USE SIGNAL ;" for net, ends in nets.items()]
    lines += ["END NETS", "END DESIGN"]
    return "\n".join(lines) + "\n"


class CheckScanChains(unittest.TestCase):
    def run_check(self, fault):
        with tempfile.TemporaryDirectory() as folder:
            placed = os.path.join(folder, "placed.def")
            with open(placed, "w") as handle:
                handle.write(small_design(fault))
            netlist = os.path.join(folder, "synth.v")
            with open(netlist, "w") as handle:
                handle.write("module prs_engine ();\nendmodule\n")
            result = subprocess.run(
                [sys.executable, os.path.join(ROOT, "scripts", "check_floorplan.py"), "--def", placed,
                 "--netlist", netlist, "--settings", os.path.join(ROOT, "flow", "settings.tcl"),
                 "--lefs", *[os.path.join(PLATFORM, lef) for lef in LEFS]],
                capture_output=True, text=True)
        verdicts = {}
        for line in result.stdout.splitlines():
            verdict, _, rest = line.partition("  ")
            verdicts[rest.split(":")[0]] = verdict
        self.assertEqual(sorted(judge for judge in CHAIN_JUDGES if judge in verdicts), sorted(CHAIN_JUDGES), result.stdout)
        return verdicts, result.stdout

    def test_sound_chains_pass(self):
        verdicts, output = self.run_check(None)
        for judge in CHAIN_JUDGES:
            self.assertEqual(verdicts[judge], "PASS", output)

    def test_faults_fail(self):
        expected = {"broken": "scan chains", "unbalanced": "chain balance", "synchronizer_end": "chain ends",
                    "no_lockup": "lockup latches", "tied_gate": "scan enable"}
        for fault, judge in expected.items():
            verdicts, output = self.run_check(fault)
            self.assertEqual(verdicts[judge], "FAIL", f"{fault}\n{output}")


def chain_listing(fault=None):
    """The stitch step's listing of 16 chains, with an fe_clk segment inside chain 0."""
    lines = []
    for chain in range(16):
        elements = [("head", "flop", "core_clk", "core_clk")]
        if chain == 0:
            elements += [("lockup_in", "lockup", "core_clk", "core_clk"), ("front_end", "flop", "fe_clk", "fe_clk"),
                         ("lockup_out", "lockup", "fe_clk", "fe_clk")]
        elements.append(("tail", "flop", "core_clk", "core_clk"))
        if fault == "fe_head" and chain == 1:
            elements[0] = ("head", "flop", "fe_clk", "fe_clk")
        if fault == "half_tail" and chain == 2:
            elements[-1] = ("tail", "flop", "core_clk", "half_clk")
        if fault in ("trial", "unknown_spare") and chain == 3:
            spare = "spare_i000_sdfh_0" if fault == "trial" else "spare_i000_sdfh_2"
            elements.insert(1, (spare, "flop", "core_clk", "core_clk"))
        lines.append(f"chain {chain} length {sum(1 for element in elements if element[1] == 'flop')}")
        for position, (name, kind, domain, clock) in enumerate(elements, 1):
            words = [str(chain), str(position), name if name.startswith("spare_") else f"c{chain}_{name}", kind, domain]
            if fault != "no_clock":
                words.append(clock)
            lines.append(" ".join(words))
    return "\n".join(lines) + "\n"


class CheckChainEnds(unittest.TestCase):
    def run_check(self, fault):
        # The netlist holds the listing's base flops and two spare flops, of
        # which only a listed one is on a chain
        listing = chain_listing(fault)
        flops = sum(1 for line in listing.splitlines() if line.split()[3:4] == ["flop"] and "spare_" not in line)
        with tempfile.TemporaryDirectory() as folder:
            chains = os.path.join(folder, "4_place_scan_chains.txt")
            with open(chains, "w") as handle:
                handle.write(listing)
            netlist = os.path.join(folder, "prs_engine.v")
            with open(netlist, "w") as handle:
                handle.writelines(f"  SDFHx1_ASAP7_75t_L flop_{index} (.CLK(clk));\n" for index in range(flops))
                handle.writelines(f"  SDFHx1_ASAP7_75t_L spare_i000_sdfh_{index} (.CLK(clk));\n" for index in range(2))
            return subprocess.run(
                [sys.executable, os.path.join(ROOT, "scripts", "scan_shift.py"), "--chains", chains,
                 "--netlist", netlist, "--out", folder],
                capture_output=True, text=True)

    def test_sound_ends_pass(self):
        result = self.run_check(None)
        self.assertEqual(result.returncode, 0, result.stdout)

    def test_trial_spare_on_a_chain_passes(self):
        result = self.run_check("trial")
        self.assertEqual(result.returncode, 0, result.stdout)
        self.assertIn("16 chains of 2 to 3 flops, 34 in all", result.stdout)

    def test_faults_fail(self):
        expected = {"fe_head": "chain 1 begins on fe_clk", "half_tail": "chain 2 ends on half_clk",
                    "no_clock": "gives no clock for c0_head",
                    "unknown_spare": "the netlist has 33 scan flops and the chains 34"}
        for fault, message in expected.items():
            result = self.run_check(fault)
            self.assertEqual(result.returncode, 1, f"{fault}\n{result.stdout}")
            self.assertIn(message, result.stdout)


STITCH_CASES = os.path.join(ROOT, "tests", "cases", "scan_chains")
STITCH_JUDGES = CHAIN_JUDGES + ("chain inversions", "chain end clocks", "front-end segment", "latch neighbours",
                                "scan pins", "chain listing")


class CheckStitchRules(unittest.TestCase):
    def run_check(self, case, listing="sound_chains.txt", sdc=os.path.join(ROOT, "constraints", "func.sdc")):
        result = subprocess.run(
            [sys.executable, os.path.join(ROOT, "scripts", "check_scan_chains.py"),
             "--def", os.path.join(STITCH_CASES, case), "--sdc", sdc,
             "--chains", os.path.join(STITCH_CASES, listing)],
            capture_output=True, text=True)
        verdicts = {}
        for line in result.stdout.splitlines():
            verdict, _, rest = line.partition("  ")
            verdicts[rest.split(":")[0]] = verdict
        return result, verdicts

    def test_sound_design_passes(self):
        result, verdicts = self.run_check("sound.def")
        self.assertEqual(result.returncode, 0, result.stdout)
        self.assertEqual({judge: verdicts.get(judge) for judge in STITCH_JUDGES},
                         {judge: "PASS" for judge in STITCH_JUDGES}, result.stdout)

    def test_faults_fail(self):
        expected = {
            "end_half.def": ("chain end clocks", "chain 3 ends on c3_tail (half_clk)"),
            "fe_split.def": ("front-end segment", "fe_clk flops on chain 4"),
            "fe_broken.def": ("front-end segment", "split by c0_inside"),
            "half_by_latch.def": ("latch neighbours", "c0_after beside scan_lockup_0_1"),
            "sync_mux.def": ("chain ends", "u_clocks.u_sync.stage1_q is followed by no plain scan flop"),
            "pin_moved.def": ("scan pins", "scan_out[7] at M5 (89.724, 0.042)"),
            "odd_inversion.def": ("chain inversions", "chain 5 into c5_b"),
        }
        for case, (judge, message) in expected.items():
            result, verdicts = self.run_check(case)
            self.assertEqual(result.returncode, 1, f"{case}\n{result.stdout}")
            self.assertEqual(verdicts.get(judge), "FAIL", f"{case}\n{result.stdout}")
            self.assertIn(message, result.stdout, case)

    def test_listing_of_another_order_fails(self):
        result, verdicts = self.run_check("sound.def", listing="swapped_chains.txt")
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertEqual(verdicts.get("chain listing"), "FAIL", result.stdout)
        self.assertIn("such as chain 6", result.stdout)

    def run_spare_case(self, fault=None, used=None, listing=None, chain_flops=None):
        # The sound design with one island's spare flops and clock gate, tied
        # low, and a fault at most
        with open(os.path.join(STITCH_CASES, "sound.def")) as handle:
            text = handle.read()
        low = {"spare_i000_sdfh_0": ["CLK", "D", "SE", "SI"], "spare_i000_sdfh_1": ["CLK", "D", "SE", "SI"],
               "spare_i000_icg_0": ["CLK", "ENA", "SE"]}
        nets = []
        if fault == "stitched":
            low["spare_i000_sdfh_0"].remove("SI")
            text = text.replace("- c3_a_qn ( c3_a QN ) ( c3_b SI )", "- c3_a_qn ( c3_a QN ) ( spare_i000_sdfh_0 SI )")
            nets.append("    - spare_stitch ( spare_i000_sdfh_0 QN ) ( c3_b SI ) + USE SIGNAL ;")
        if fault == "scan_enable":
            low["spare_i000_sdfh_1"].remove("SE")
            text = text.replace("- scan_en ( PIN scan_en )", "- scan_en ( PIN scan_en ) ( spare_i000_sdfh_1 SE )")
        if fault == "trial":
            # spare_i000_sdfh_0 in the hop from c3_a to c3_b, wired as the ECO mapping does it
            low["spare_i000_sdfh_0"] = []
            text = text.replace("- c3_a_qn ( c3_a QN ) ( c3_b SI )", "- c3_a_qn ( c3_a QN ) ( spare_i000_sdfh_0 SI )")
            text = text.replace("- scan_en ( PIN scan_en )", "- scan_en ( PIN scan_en ) ( spare_i000_sdfh_0 SE )")
            text = text.replace("- core_clk_leaf ( core_leaf Y )", "- core_clk_leaf ( core_leaf Y ) ( spare_i000_sdfh_0 CLK )")
            nets.append("    - eco_flag_d ( spare_i000_sdfh_0 D ) + USE SIGNAL ;")
            nets.append("    - eco_flag_qn ( spare_i000_sdfh_0 QN ) ( c3_b SI ) + USE SIGNAL ;")
        if used:
            low["spare_i000_sdfh_1"] = ["SE", "SI"]
            text = text.replace("- core_clk_leaf ( core_leaf Y )", "- core_clk_leaf ( core_leaf Y ) ( spare_i000_sdfh_1 CLK )")
            nets.append("    - eco_data ( c3_a QN ) ( spare_i000_sdfh_1 D ) + USE SIGNAL ;")
        ends = " ".join(f"( {name} {pin} )" for name, pins in low.items() for pin in pins)
        nets.append(f"    - spare_i000_lo ( spare_i000_tielo L ) {ends} + USE SIGNAL ;")
        parts = [f"    - {name} {master} + PLACED ( 20000 20000 ) N ;" for name, master in (
            ("spare_i000_sdfh_0", "SDFHx1_ASAP7_75t_L"), ("spare_i000_sdfh_1", "SDFHx1_ASAP7_75t_L"),
            ("spare_i000_icg_0", "ICGx1_ASAP7_75t_L"), ("spare_i000_tielo", "TIELOx1_ASAP7_75t_L"))]
        text = re.sub(r"^(COMPONENTS \d+ ;\n)", lambda match: match.group(1) + "\n".join(parts) + "\n", text, flags=re.M)
        text = re.sub(r"^(NETS \d+ ;\n)", lambda match: match.group(1) + "\n".join(nets) + "\n", text, flags=re.M)
        with tempfile.TemporaryDirectory() as folder:
            design = os.path.join(folder, "spares.def")
            with open(design, "w") as handle:
                handle.write(text)
            chains = os.path.join(STITCH_CASES, "sound_chains.txt")
            if listing is not None:
                chains = os.path.join(folder, "chains.txt")
                with open(chains, "w") as handle:
                    handle.write(listing)
            command = [sys.executable, os.path.join(ROOT, "scripts", "check_scan_chains.py"), "--def", design,
                       "--sdc", os.path.join(ROOT, "constraints", "func.sdc"), "--chains", chains]
            if chain_flops is not None:
                command += ["--chain-flops", str(chain_flops)]
            if used:
                used_file = os.path.join(folder, "used.txt")
                with open(used_file, "w") as handle:
                    handle.write("\n".join(used) + "\n")
                command += ["--used-spares", used_file]
            result = subprocess.run(command, capture_output=True, text=True)
        verdicts = {}
        for line in result.stdout.splitlines():
            verdict, _, rest = line.partition("  ")
            verdicts[rest.split(":")[0]] = verdict
        return result, verdicts

    def test_tied_spares_pass(self):
        result, verdicts = self.run_spare_case()
        self.assertEqual(result.returncode, 0, result.stdout)
        self.assertEqual(verdicts.get("spare flops"), "PASS", result.stdout)
        self.assertIn("2 spare flops and 1 spare clock gates off the chains and tied", result.stdout)
        self.assertIn("16 chains of 4 to 5 flops, 65 in all against 65", self.run_length(65).stdout)

    def run_length(self, count):
        return subprocess.run(
            [sys.executable, os.path.join(ROOT, "scripts", "check_scan_chains.py"),
             "--def", os.path.join(STITCH_CASES, "sound.def"), "--sdc", os.path.join(ROOT, "constraints", "func.sdc"),
             "--chain-flops", str(count)], capture_output=True, text=True)

    def test_other_chain_length_fails(self):
        result = self.run_length(64)
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("FAIL  chain balance: 16 chains of 4 to 5 flops, 65 in all against 64", result.stdout)

    def test_used_spare_with_a_clock_passes(self):
        result, verdicts = self.run_spare_case(used=["spare_i000_sdfh_1"])
        self.assertEqual(result.returncode, 0, result.stdout)
        self.assertIn("1 listed as used", result.stdout)

    def test_spare_faults_fail(self):
        expected = {"stitched": "spare spare_i000_sdfh_0 is on a chain",
                    "scan_enable": "spare_i000_sdfh_1 SE on scan_en, not spare_i000_lo"}
        for fault, message in expected.items():
            result, verdicts = self.run_spare_case(fault)
            self.assertEqual(result.returncode, 1, f"{fault}\n{result.stdout}")
            self.assertEqual(verdicts.get("spare flops"), "FAIL", f"{fault}\n{result.stdout}")
            self.assertIn(message, result.stdout, fault)

    def trial_listing(self, after):
        # The sound listing with spare_i000_sdfh_0 behind the named flop of
        # chain 3, positions renumbered
        with open(os.path.join(STITCH_CASES, "sound_chains.txt")) as handle:
            lines = handle.read().splitlines()
        start = lines.index("chain 3 length 4")
        rows = [line.split()[2:] for line in lines[start + 1:start + 5]]
        rows.insert([row[0] for row in rows].index(after) + 1, ["spare_i000_sdfh_0", "flop", "core_clk", "core_clk"])
        chain = ["chain 3 length 5"] + [" ".join(["3", str(position), *row]) for position, row in enumerate(rows, 1)]
        return "\n".join(lines[:start] + chain + lines[start + 5:]) + "\n"

    def test_trial_flop_in_a_hop_passes(self):
        result, verdicts = self.run_spare_case("trial", used=["spare_i000_sdfh_0", "spare_i000_sdfh_1"],
                                               listing=self.trial_listing("c3_a"), chain_flops=66)
        self.assertEqual(result.returncode, 0, result.stdout)
        self.assertEqual({judge: verdicts.get(judge) for judge in STITCH_JUDGES + ("spare flops",)},
                         {judge: "PASS" for judge in STITCH_JUDGES + ("spare flops",)}, result.stdout)
        self.assertIn("16 chains of 4 to 5 flops, 66 in all against 66", result.stdout)
        self.assertIn("1 spare flops and 1 spare clock gates off the chains and tied, 2 listed as used, "
                      "1 used flops on a chain", result.stdout)

    def test_trial_faults_fail(self):
        used = ["spare_i000_sdfh_0", "spare_i000_sdfh_1"]
        expected = {
            "base listing": (dict(used=used, chain_flops=66), "chain listing", "such as chain 3"),
            "other hop": (dict(used=used, listing=self.trial_listing("c3_b"), chain_flops=66),
                          "chain listing", "such as chain 3"),
            "not listed as used": (dict(used=["spare_i000_sdfh_1"], listing=self.trial_listing("c3_a")),
                                   "spare flops", "spare spare_i000_sdfh_0 is on a chain"),
            "base count": (dict(used=used, listing=self.trial_listing("c3_a"), chain_flops=65),
                           "chain balance", "66 in all against 65"),
        }
        for case, (options, judge, message) in expected.items():
            result, verdicts = self.run_spare_case("trial", **options)
            self.assertEqual(result.returncode, 1, f"{case}\n{result.stdout}")
            self.assertEqual(verdicts.get(judge), "FAIL", f"{case}\n{result.stdout}")
            self.assertIn(message, result.stdout, case)

    def test_constraints_without_generated_clocks_fail(self):
        with tempfile.TemporaryDirectory() as folder:
            sdc = os.path.join(folder, "plain.sdc")
            with open(sdc, "w") as handle:
                handle.write("create_clock -name core_clk -period 740 [get_ports core_clk]\n")
            result, _ = self.run_check("sound.def", sdc=sdc)
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("could not run", result.stdout)


if __name__ == "__main__":
    unittest.main()
