import pathlib
import subprocess
import sys
import unittest

ROOT = pathlib.Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "compare_traces.py"
CASES = ROOT / "tests" / "cases" / "port_traces"


def run(copy, *options, original="original.trace"):
    return subprocess.run([sys.executable, str(SCRIPT), str(CASES / original), str(CASES / copy), *options],
                          capture_output=True, text=True)


class CompareTracesTest(unittest.TestCase):

    def test_same_trace_is_equal(self):
        result = run("original.trace", "--top", str(CASES / "top.sv"))
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertEqual(result.stdout, "equal, 7 output changes compared over 10 edges\n")

    def test_other_value_differs(self):
        result = run("value.trace")
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        self.assertEqual(result.stdout,
                         "differ at edge 6 port data (original 2a, copy 2b), 5 output changes equal before it\n")

    def test_missing_change_differs(self):
        result = run("missing.trace")
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        self.assertIn("differ at edge 5 port ready (original 1, copy 0), 4 output changes", result.stdout)

    def test_extra_change_differs(self):
        result = run("extra.trace")
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        self.assertIn("differ at edge 4 port data (original 0, copy 1), 4 output changes", result.stdout)

    def test_extra_change_in_the_original_differs(self):
        result = run("original.trace", original="extra.trace")
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        self.assertIn("differ at edge 4 port data (original 1, copy 0)", result.stdout)

    def test_shorter_run_differs(self):
        result = run("short.trace")
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        self.assertIn("differ at edge 8 port end (original 10 edges, copy 7 edges), 6 output changes", result.stdout)

    def test_unfinished_run_is_an_error(self):
        result = run("unfinished.trace")
        self.assertEqual(result.returncode, 2, result.stdout + result.stderr)
        self.assertIn("no end line", result.stdout)

    def test_miscounted_trace_is_an_error(self):
        result = run("miscounted.trace")
        self.assertEqual(result.returncode, 2, result.stdout + result.stderr)
        self.assertIn("7 changes listed, the end line counts 6", result.stdout)

    def test_changes_out_of_port_order_are_an_error(self):
        result = run("unordered.trace")
        self.assertEqual(result.returncode, 2, result.stdout + result.stderr)
        self.assertIn("unordered.trace:4: change out of edge and port order", result.stdout)

    def test_other_ports_are_an_error(self):
        result = run("ports.trace")
        self.assertEqual(result.returncode, 2, result.stdout + result.stderr)
        self.assertIn("the traces list different ports", result.stdout)

    def test_ports_unlike_the_top_are_an_error(self):
        result = run("original.trace", "--top", str(CASES / "top_wide.sv"))
        self.assertEqual(result.returncode, 2, result.stdout + result.stderr)
        self.assertIn("are not the outputs of", result.stdout)

    def test_missing_trace_is_an_error(self):
        result = run("absent.trace")
        self.assertEqual(result.returncode, 2, result.stdout + result.stderr)


if __name__ == "__main__":
    unittest.main()
