"""The functional matching of the ECO cone copy: simulation finds candidates, and the SAT proof accepts an
equal pair and refuses a pair that differs only where three inputs are 1 at once."""
import glob
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..'))
from netlist import Netlist, read_directions, read_functions, simulate  # noqa: E402
from prove_matches import prove  # noqa: E402

PDK = os.environ.get('PDK_ROOT', '/opt/pdk')
LIBERTY = glob.glob(f'{PDK}/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib')[0]

OLD = """module vdll_top (a, b, c, x, y);
  input a;
  input b;
  input c;
  output x;
  output y;
  sg13g2_nand2_1 g1 (.A(a), .B(b), .Y(x));
  sg13g2_and2_1 g2 (.A(a), .B(b), .X(y));
endmodule
"""

NEW = """module vdll_top (a, b, c, x, y);
  input a;
  input b;
  input c;
  output x;
  output y;
  wire na;
  wire nb;
  sg13g2_inv_1 i1 (.A(a), .Y(na));
  sg13g2_inv_1 i2 (.A(b), .Y(nb));
  sg13g2_or2_1 g3 (.A(na), .B(nb), .X(x));
  sg13g2_and3_1 g4 (.A(a), .B(b), .C(c), .X(y));
endmodule
"""


def load(tmp_path, name, text):
    path = tmp_path / name
    path.write_text(text)
    netlist = Netlist(str(path))
    netlist.connectivity(read_directions([LIBERTY]))
    return netlist


def test_simulation_and_proof(tmp_path):
    old = load(tmp_path, 'old.v', OLD)
    new = load(tmp_path, 'new.v', NEW)
    functions = read_functions(LIBERTY)
    old_values, mask = simulate(old, functions, 'test')
    new_values, _ = simulate(new, functions, 'test')
    # nand(a, b) and or(!a, !b) simulate equal; and(a, b) and and(a, b, c) do not
    assert old_values['x'] == new_values['x']
    assert old_values['y'] != new_values['y']
    assert 0 < old_values['y'] < mask
    failed = prove([('x', 'x'), ('y', 'y')], old, new, functions)
    assert failed == {('y', 'y')}


def test_proof_of_single_pairs(tmp_path):
    old = load(tmp_path, 'old.v', OLD)
    new = load(tmp_path, 'new.v', NEW)
    functions = read_functions(LIBERTY)
    assert prove([('y', 'x')], old, new, functions) == {('y', 'x')}
    assert prove([('x', 'x')], old, new, functions) == set()
