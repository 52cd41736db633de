#!/usr/bin/env python3
import os
import re
import subprocess
import sys
import tempfile
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(ROOT, "scripts", "make_tech7.py")
KIT_LEF = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef", "asap7_tech_1x_201209.lef")
REMOVED = {"V7", "M8", "V8", "M9", "V9", "Pad"}


def run(source, output):
    return subprocess.run([sys.executable, SCRIPT, source, output], capture_output=True, text=True)


def routing_layers(text):
    layers = re.findall(r"^LAYER (\S+)\s*\n\s*TYPE ROUTING", text, re.M)
    return layers


class MakeTech7(unittest.TestCase):
    def test_kit_lef_loses_only_the_upper_stack(self):
        with tempfile.TemporaryDirectory() as folder:
            output = os.path.join(folder, "tech7.lef")
            result = run(KIT_LEF, output)
            self.assertEqual(result.returncode, 0, result.stderr)
            with open(KIT_LEF) as handle:
                source = handle.read()
            with open(output) as handle:
                written = handle.read()

        self.assertEqual(routing_layers(written), ["M1", "M2", "M3", "M4", "M5", "M6", "M7"])
        words = set(re.findall(r"[A-Za-z0-9_]+", re.sub(r"#.*", "", written)))
        self.assertFalse(words & REMOVED)

        # Deleted lines must all lie in sections of the removed layers and vias
        source_lines = source.splitlines()
        written_lines = written.splitlines()[1:]
        position = 0
        deleted = []
        for line in source_lines:
            if position < len(written_lines) and written_lines[position] == line:
                position += 1
            else:
                deleted.append(line)
        self.assertEqual(position, len(written_lines))
        sections = re.findall(r"^(?:LAYER|VIA|VIARULE) (\S+)", "\n".join(deleted), re.M)
        self.assertEqual(sorted(sections), sorted(["V7", "M8", "V8", "M9", "V9", "Pad",
                                                    "VIA78", "VIA89", "VIA9Pad", "M8_M7", "M9_M8", "Pad_M9"]))

    def test_missing_layer_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            output = os.path.join(folder, "tech7.lef")
            result = run(os.path.join(ROOT, "tests", "cases", "tech_without_m8.lef"), output)
            self.assertNotEqual(result.returncode, 0)
            self.assertIn("missing M8", result.stderr)
            self.assertFalse(os.path.exists(output))

    def test_unreadable_file_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            result = run(os.path.join(folder, "absent.lef"), os.path.join(folder, "tech7.lef"))
            self.assertNotEqual(result.returncode, 0)


if __name__ == "__main__":
    unittest.main()
