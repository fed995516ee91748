#!/usr/bin/env python3
# ==========================================================================
# trace_cases.py : chain tracer cases on small netlists
# ==========================================================================

import os
import subprocess
import sys
import tempfile
import unittest

PROJECT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SCRIPT = os.path.join(PROJECT, "scripts", "scan", "run_flush.py")
sys.path.insert(0, os.path.dirname(SCRIPT))

import run_flush  # noqa: E402

STDCELL_LIB, SRAM_LIB, _ = run_flush.kit_files(os.environ.get("PDK_ROOT", "/opt/pdk"))
CELLS = run_flush.read_cells([STDCELL_LIB, SRAM_LIB])

HEADER = """module namaka_sds (clk_core, test_si, test_so);
 input clk_core;
 input [7:0] test_si;
 output [7:0] test_so;
 wire \\u_a/n[1] ;
"""


def netlist(body):
    return HEADER + body + "endmodule\n"


def flop(name, scan_in, out, cell="sg13g2_sdfrbpq_1"):
    return (" %s %s (.Q(%s), .CLK(clk_core), .D(1'b0), .RESET_B(1'b1), .SCD(%s), .SCE(1'b1));\n"
            % (cell, name, out, scan_in))


def trace(body):
    parsed = run_flush.read_netlist(netlist(body), CELLS)
    chain = run_flush.trace_chain(0, parsed, CELLS)
    return chain, run_flush.coverage_problems([chain], parsed, CELLS)


# --------------------------------------------------------------------------
# Chains that pass
# --------------------------------------------------------------------------

class Passing(unittest.TestCase):

    def test_hold_cells_inverter_pair_and_lockup(self):
        body = (" sg13g2_buf_1 in_buf (.A(test_si[0]), .X(n1));\n"
                " sg13g2_dlygate4sd3_1 hold_1 (.A(n1), .X(n2));\n"
                + flop("\\u_a/first$_DFF_P_ ", "n2", "q1") +
                " sg13g2_dlygate4sd1_1 hold_2 (.A(q1), .X(n3));\n"
                " sg13g2_inv_2 pair_a (.A(n3), .Y(n4));\n"
                " sg13g2_inv_1 pair_b (.A(n4), .Y(\\u_a/n[1] ));\n"
                " sg13g2_tiehi keep (.L_HI(one));\n"
                " sg13g2_dllrq_1 lockup (.D(\\u_a/n[1] ), .GATE_N(clk_core), .RESET_B(one), .Q(n5));\n"
                " sg13g2_dlygate4sd2_1 hold_3 (.A(n5), .X(n6));\n"
                + flop("second", "n6", "q2") +
                " assign test_so[0] = q2;\n")
        chain, problems = trace(body)
        self.assertIsNone(chain.error)
        self.assertEqual([flop.name.strip() for flop in chain.flops], ["\\u_a/first$_DFF_P_", "second"])
        self.assertEqual(len(chain.lockups), 1)
        self.assertFalse(chain.inverted)
        self.assertEqual(chain.passes["sg13g2_dlygate4sd3_1"], 1)
        self.assertEqual(chain.passes["sg13g2_inv_1"], 1)
        self.assertEqual(problems, [])

    def test_escaped_plain_names_match(self):
        body = flop("only", "test_si[0]", "\\q ") + " sg13g2_buf_2 out (.A(q), .X(test_so[0]));\n"
        chain, problems = trace(body)
        self.assertIsNone(chain.error)
        self.assertEqual(len(chain.flops), 1)


# --------------------------------------------------------------------------
# Chains that must fail
# --------------------------------------------------------------------------

class Failing(unittest.TestCase):

    def test_single_inverter(self):
        chain, _ = trace(flop("f", "n1", "test_so[0]") + " sg13g2_inv_1 i (.A(test_si[0]), .Y(n1));\n")
        self.assertTrue(chain.inverted)

    def test_inverted_scan_output(self):
        body = (" sg13g2_sdfbbp_1 f (.Q(), .Q_N(test_so[0]), .CLK(clk_core), .D(1'b0), .RESET_B(1'b1),"
                " .SET_B(1'b1), .SCD(test_si[0]), .SCE(1'b1));\n")
        chain, _ = trace(body)
        self.assertTrue(chain.inverted)

    def test_logic_gate_in_path(self):
        body = flop("f", "n1", "test_so[0]") + " sg13g2_nand2_1 g (.A(test_si[0]), .B(n0), .Y(n1));\n"
        chain, _ = trace(body)
        self.assertIn("runs into sg13g2_nand2_1", chain.error)

    def test_three_state_buffer(self):
        body = flop("f", "n1", "test_so[0]") + " sg13g2_ebufn_2 g (.A(test_si[0]), .TE_B(1'b0), .Z(n1));\n"
        chain, _ = trace(body)
        self.assertIn("runs into sg13g2_ebufn_2", chain.error)

    def test_wrong_scan_input(self):
        chain, _ = trace(flop("f", "test_si[1]", "test_so[0]"))
        self.assertEqual(chain.error, "starts at test_si[1]")

    def test_cut_chain(self):
        chain, _ = trace(flop("f", "1'b0", "test_so[0]"))
        self.assertEqual(chain.error, "is tied to 1'b0")

    def test_tie_cell(self):
        chain, _ = trace(flop("f", "n1", "test_so[0]") + " sg13g2_tielo t (.L_LO(n1));\n")
        self.assertIn("is tied to 0", chain.error)

    def test_undriven_net(self):
        chain, _ = trace(flop("f", "floating", "test_so[0]"))
        self.assertEqual(chain.error, "floating has no driver")

    def test_two_drivers(self):
        body = (flop("f", "n1", "test_so[0]") + " sg13g2_buf_1 a (.A(test_si[0]), .X(n1));\n"
                " sg13g2_buf_1 b (.A(test_si[0]), .X(n1));\n")
        chain, _ = trace(body)
        self.assertEqual(chain.error, "n1 has more than one driver")

    def test_loop(self):
        body = flop("f", "n1", "test_so[0]") + flop("g", "test_so[0]", "n1")
        chain, _ = trace(body)
        self.assertIn("loops at", chain.error)

    def test_register_off_chain_and_without_scan(self):
        body = (flop("f", "test_si[0]", "test_so[0]") + flop("stray", "test_si[0]", "n9")
                + " sg13g2_dfrbp_1 plain (.Q(n8), .Q_N(), .CLK(clk_core), .D(1'b0), .RESET_B(1'b1));\n")
        chain, problems = trace(body)
        self.assertIsNone(chain.error)
        self.assertTrue(any("1 scan registers on no chain (stray)" in problem for problem in problems))
        self.assertTrue(any("1 registers without scan (plain)" in problem for problem in problems))

    def test_lockup_with_live_reset(self):
        body = (" sg13g2_dllrq_1 lockup (.D(test_si[0]), .GATE_N(clk_core), .RESET_B(reset_n), .Q(n1));\n"
                + flop("f", "n1", "test_so[0]"))
        chain, problems = trace(body)
        self.assertIsNone(chain.error)
        self.assertTrue(any("lockup latch lockup has RESET_B on reset_n" in problem for problem in problems))


# --------------------------------------------------------------------------
# Netlists that cannot be read
# --------------------------------------------------------------------------

class Unreadable(unittest.TestCase):

    def check_refused(self, body, words):
        with self.assertRaises(run_flush.FlushError) as caught:
            run_flush.read_netlist(netlist(body), CELLS)
        self.assertIn(words, str(caught.exception))

    def test_unknown_cell(self):
        self.check_refused(" my_cell u (.A(test_si[0]), .X(test_so[0]));\n", "is in no Liberty file")

    def test_positional_pins(self):
        self.check_refused(" sg13g2_buf_1 u (test_si[0], test_so[0]);\n", "cannot read the pins")

    def test_parameters(self):
        self.check_refused(" sg13g2_buf_1 #(1) u (.A(test_si[0]), .X(test_so[0]));\n", "cannot read the statement")

    def test_strange_assignment(self):
        self.check_refused(" assign test_so[0] = test_si[0] & test_si[1];\n", "cannot read the assignment")

    def test_block_comment(self):
        self.check_refused(" /* note */ sg13g2_buf_1 u (.A(test_si[0]), .X(test_so[0]));\n", "cannot read")

    def test_text_after_last_statement(self):
        self.check_refused(" sg13g2_buf_1 u (.A(test_si[0]), .X(test_so[0]));\n stray\n", "cannot read the netlist")

    def test_second_module(self):
        with self.assertRaises(run_flush.FlushError):
            run_flush.read_netlist(netlist("") + "module other ();\nendmodule\n", CELLS)


# --------------------------------------------------------------------------
# Runs that cannot finish
# --------------------------------------------------------------------------

class Aborted(unittest.TestCase):

    def run_script(self, arguments, environment=None):
        with tempfile.TemporaryDirectory() as work:
            path = os.path.join(work, "tiny.v")
            with open(path, "w") as handle:
                handle.write(netlist(flop("f", "test_si[0]", "test_so[0]")))
            command = [sys.executable, SCRIPT, path, "--work", os.path.join(work, "run")] + arguments
            done = subprocess.run(command, capture_output=True, text=True, env=environment, timeout=120)
        return done.returncode, done.stdout + done.stderr

    def test_missing_netlist(self):
        done = subprocess.run([sys.executable, SCRIPT, "/nonexistent/namaka_sds.v"],
                              capture_output=True, text=True, timeout=60)
        self.assertEqual(done.returncode, 1)
        self.assertIn("scan flush: FAIL netlist /nonexistent/namaka_sds.v is missing", done.stdout)

    def test_missing_tools(self):
        environment = dict(os.environ, PATH="/nonexistent")
        status, output = self.run_script([], environment)
        self.assertEqual(status, 1)
        self.assertIn("is not on PATH", output)

    def test_time_limit(self):
        status, output = self.run_script(["--timeout", "0.01"])
        self.assertEqual(status, 1)
        self.assertIn("scan flush: FAIL time limit reached", output)

    def test_broken_chains_not_found(self):
        status, output = self.run_script(["--break", "cut"])
        self.assertEqual(status, 1)
        self.assertIn("scan flush: FAIL chain 2 cannot be cut", output)


# --------------------------------------------------------------------------
# Runner
# --------------------------------------------------------------------------

if __name__ == "__main__":
    suite = unittest.defaultTestLoader.loadTestsFromModule(sys.modules[__name__])
    outcome = unittest.TextTestRunner(verbosity=2).run(suite)
    failed = len(outcome.failures) + len(outcome.errors)
    print("%d passed, %d failed" % (outcome.testsRun - failed, failed))
    sys.exit(1 if failed or outcome.testsRun == 0 else 0)
