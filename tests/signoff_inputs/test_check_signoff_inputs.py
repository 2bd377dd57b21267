# ---------------------------------------------------------------------------
# test_check_signoff_inputs.py  Good and bad inputs of the sign-off input check
# ---------------------------------------------------------------------------
# Each case writes a small makefile and configuration into a folder of its
# own and runs scripts/check_signoff_inputs.py on them. The bad cases must
# fail with the check's own message, so the check is seen to fail.

import os
import shutil
import subprocess
import sys
import tempfile
import unittest

SCRIPT = os.path.join(os.path.dirname(__file__), "..", "..", "scripts", "check_signoff_inputs.py")

# A block's views at three corners, of which the layout reads two, and a
# final stage that writes its DEF beside its database
MAKEFILE = """\
V := build/views
run-good: final views
run-short: final $(V)/blk_ss.lib $(V)/blk_ff.lib
run-nodef: $(V)/blk_ss.lib $(V)/blk_tt.lib $(V)/blk_ff.lib
final: build/6_final.gds
views: $(V)/blk_ss.lib $(V)/blk_tt.lib $(V)/blk_ff.lib
build/6_final.gds: build/6_final.odb
build/6_final.odb: | $(V)/blk_ss.lib
$(V)/blk_%.lib: build/blk_%.hash
\ttouch $@
build/blk_%.hash: FORCE
\ttouch $@
FORCE:
"""

CONFIG = """\
include = ["limits.toml"]
[files]
def = "build/6_final.def"
gds = "build/6_final.gds"
[[macro]]
name = "blk"
lib = { slow = "build/views/blk_ss.lib", typical = "build/views/blk_tt.lib", fast = "build/views/blk_ff.lib" }
"""

LIMITS = """\
[limits]
period = 0.74
"""


class CheckSignoffInputs(unittest.TestCase):
    def run_check(self, target, config=CONFIG, limits=LIMITS, makefile=MAKEFILE):
        folder = tempfile.mkdtemp(prefix="signoff_inputs_")
        self.addCleanup(shutil.rmtree, folder)
        with open(os.path.join(folder, "Makefile"), "w") as handle:
            handle.write(makefile)
        with open(os.path.join(folder, "config.toml"), "w") as handle:
            handle.write(config)
        with open(os.path.join(folder, "limits.toml"), "w") as handle:
            handle.write(limits)
        return subprocess.run(
            [sys.executable, SCRIPT, "--config", "config.toml", "--target", target, "--directory", folder],
            capture_output=True, text=True)

    def test_all_built(self):
        result = self.run_check("run-good")
        self.assertEqual(result.returncode, 0, result.stderr)
        self.assertIn("builds all 5 files", result.stdout)

    def test_corner_view_not_built(self):
        result = self.run_check("run-short")
        self.assertEqual(result.returncode, 1)
        self.assertIn("run-short does not build build/views/blk_tt.lib", result.stderr)
        self.assertNotIn("blk_ss.lib", result.stderr)

    def test_def_without_its_database(self):
        result = self.run_check("run-nodef")
        self.assertEqual(result.returncode, 1)
        self.assertIn("does not build build/6_final.def", result.stderr)
        self.assertIn("does not build build/6_final.gds", result.stderr)

    def test_included_file_counts(self):
        limits = LIMITS + '[extra]\nspef = "build/6_final.spef"\n'
        result = self.run_check("run-good", limits=limits)
        self.assertEqual(result.returncode, 1)
        self.assertIn("does not build build/6_final.spef, which config.toml names", result.stderr)

    def test_no_build_output(self):
        result = self.run_check("run-good", config='[files]\nsynth = "netlist.v"\n')
        self.assertEqual(result.returncode, 1)
        self.assertIn("names no file under build/", result.stderr)

    def test_unknown_target(self):
        result = self.run_check("run-missing")
        self.assertEqual(result.returncode, 1)
        self.assertIn("signoff-inputs:", result.stderr)

    def test_unreadable_config(self):
        result = self.run_check("run-good", config="[files\n")
        self.assertEqual(result.returncode, 1)
        self.assertIn("can't read config.toml", result.stderr)


if __name__ == "__main__":
    unittest.main()
