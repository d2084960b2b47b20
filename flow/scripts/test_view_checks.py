"""Unit tests of view_checks.py on a small model written in the form
of write_timing_model: one good case and one case for each refusal."""

import os
import subprocess
import sys
import tempfile
import unittest

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), 'view_checks.py')

MODEL = '''library (tvm_tile_SS) {
  time_unit                      : "1ps";
  cell ("tvm_tile") {
    pin("clk") {
      direction : input;
      clock : true;
    }
    pin("in_data[0]") {
      direction : input;
      capacitance : 0.5995;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("161.66547");
        }
        fall_constraint(scalar) {
          values("156.84503");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("-123.40929");
        }
        fall_constraint(scalar) {
          values("-110.44053");
        }
      }
    }
    pin("out[0]") {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          values("1.0, 2.0");
        }
      }
    }
  }
}
'''

CHECKS = '''# generated
port\tsetup_rise\tsetup_fall\thold_rise\thold_fall
in_data[0]\t-83.048\t-68.299\t195.72\t191.872
'''


class ViewChecks(unittest.TestCase):

    def run_script(self, model, checks, limit='100'):
        with tempfile.TemporaryDirectory() as folder:
            paths = [os.path.join(folder, name) for name in ('model.lib', 'checks.tsv', 'out.lib')]
            with open(paths[0], 'w') as handle:
                handle.write(model)
            with open(paths[1], 'w') as handle:
                handle.write(checks)
            result = subprocess.run([sys.executable, SCRIPT, paths[0], paths[1], limit, paths[2]],
                                    capture_output=True, text=True)
            out = None
            if os.path.exists(paths[2]):
                with open(paths[2]) as handle:
                    out = handle.read()
        return result, out

    def test_good(self):
        result, out = self.run_script(MODEL, CHECKS)
        self.assertEqual(result.returncode, 0, result.stderr)
        self.assertIn('values("-83.04800");', out)
        self.assertIn('values("-68.29900");', out)
        self.assertIn('values("195.72000");', out)
        self.assertIn('values("191.87200");', out)
        self.assertNotIn('-123.40929', out)
        self.assertEqual(out.count('max_transition : 100.0;'), 1)
        self.assertIn('values("1.0, 2.0");', out)

    def refused(self, model, checks, text, limit='100'):
        result, out = self.run_script(model, checks, limit)
        self.assertNotEqual(result.returncode, 0)
        self.assertIn(text, result.stderr)
        self.assertIsNone(out)

    def test_missing_value(self):
        self.refused(MODEL, CHECKS.replace('\t195.72\t', '\t-\t'), 'no measured value')

    def test_missing_port(self):
        self.refused(MODEL, CHECKS.replace('in_data[0]', 'in_data[1]'), 'no measured checks')

    def test_port_without_arc(self):
        checks = CHECKS + 'in_valid\t1.0\t1.0\t2.0\t2.0\n'
        self.refused(MODEL, checks, 'no check arc')

    def test_table_not_scalar(self):
        model = MODEL.replace('rise_constraint(scalar)', 'rise_constraint(template_2)', 1)
        self.refused(model, CHECKS, 'not scalar')

    def test_bad_number(self):
        self.refused(MODEL, CHECKS.replace('-83.048', 'x'), 'setup_rise is "x"')

    def test_bad_header(self):
        self.refused(MODEL, CHECKS.replace('hold_fall', 'hold'), 'header')

    def test_unhandled_check(self):
        self.refused(MODEL.replace('hold_rising', 'removal_rising'), CHECKS, 'not handled')

    def test_time_unit(self):
        self.refused(MODEL.replace('1ps', '1ns'), CHECKS, 'time unit')

    def test_unclosed_group(self):
        self.refused(MODEL[:MODEL.rindex('}')], CHECKS, 'ends inside a group')

    def test_bad_limit(self):
        self.refused(MODEL, CHECKS, 'not a number', limit='fast')


if __name__ == '__main__':
    unittest.main()
