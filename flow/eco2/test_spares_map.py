"""Unit test of the proof that a start net reused by the patch equals the and that it stands for."""

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import spares_map  # noqa: E402

FUNCTIONS = {
    "AND2x2_ASAP7_75t_L": {"Y": "(A * B)"},
    "OR2x2_ASAP7_75t_L": {"Y": "(A + B)"},
    "INVx1_ASAP7_75t_L": {"Y": "(!A)"},
    "TIEHIx1_ASAP7_75t_R": {"H": "1"},
    "SDFHx1_ASAP7_75t_L": {"QN": "IQN"},
}

# ports a, b, c and a register r; and(a, b) and nets around it
CELLS = {
    "u_ab": ("AND2x2_ASAP7_75t_L", {"A": "a", "B": "b", "Y": "ab"}),
    "u_ac": ("AND2x2_ASAP7_75t_L", {"A": "a", "B": "c", "Y": "ac"}),
    "u_bc": ("OR2x2_ASAP7_75t_L", {"A": "b", "B": "c", "Y": "b_or_c"}),
    "u_wide": ("AND2x2_ASAP7_75t_L", {"A": "a", "B": "b_or_c", "Y": "a_b_or_c"}),
    "u_same": ("OR2x2_ASAP7_75t_L", {"A": "ab", "B": "abc", "Y": "ab_again"}),
    "u_abc": ("AND2x2_ASAP7_75t_L", {"A": "ab", "B": "c", "Y": "abc"}),
    "u_free": ("AND2x2_ASAP7_75t_L", {"A": "ab", "B": "d", "Y": "ab_free"}),
    "u_reg": ("SDFHx1_ASAP7_75t_L", {"D": "ab", "QN": "r_qn"}),
    "u_regand": ("AND2x2_ASAP7_75t_L", {"A": "ab", "B": "r_qn", "Y": "ab_reg"}),
    "u_tie": ("TIEHIx1_ASAP7_75t_R", {"H": "one"}),
    "u_tieand": ("AND2x2_ASAP7_75t_L", {"A": "ab", "B": "one", "Y": "ab_tie"}),
}


def setup():
    start = spares_map.Start(CELLS, {}, {})
    leaf = spares_map.Node("leaf")
    signals = [(leaf, (("port", "a"), True), None), (leaf, (("port", "b"), True), None)]
    # the held signals as the reuse step forces them: ports a, b and c
    held = {("port", name): (name, 0, True) for name in ("a", "b", "c")}
    return start, signals, held


def proven(net, polarity=True):
    start, signals, held = setup()
    return spares_map.proven(start, FUNCTIONS, net, polarity, [0, 1], signals, held)


def test_the_and_itself_is_proven():
    assert proven("ab")


def test_an_equal_net_of_other_structure_is_proven():
    # ab | (ab & c) == ab
    assert proven("ab_again")


def test_a_net_that_differs_in_some_values_is_refused():
    # a & (b | c) differs from a & b where b = 0 and c = 1
    assert not proven("a_b_or_c")
    assert not proven("abc")


def test_the_wrong_polarity_is_refused():
    assert not proven("ab", polarity=False)


def test_a_cone_that_reads_a_free_port_a_register_or_a_tie_is_refused():
    assert not proven("ab_free")
    assert not proven("ab_reg")
    assert not proven("ab_tie")
