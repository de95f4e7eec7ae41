# -----------------------------------------------------------------------------
# test_scan_links.py    Chain lengths and link lengths of a layout
# -----------------------------------------------------------------------------

import os
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "scripts"))

import scan_links


class Box:
    def __init__(self, x, y):
        self.x, self.y = x, y

    def xMin(self):
        return self.x

    def xMax(self):
        return self.x + 1000

    def yMin(self):
        return self.y

    def yMax(self):
        return self.y + 270


class Named:
    def __init__(self, name):
        self.name = name

    def getName(self):
        return self.name

    def getNet(self):
        return self


class Inst:
    def __init__(self, name, x, y, leaf):
        self.name, self.box, self.leaf = name, Box(x, y), Named(leaf)

    def getName(self):
        return self.name

    def getBBox(self):
        return self.box

    def findITerm(self, pin):
        assert pin == "CLK"
        return self.leaf


class Block:
    def __init__(self, insts):
        self.insts = insts

    def getDbUnitsPerMicron(self):
        return 1000

    def getInsts(self):
        return self.insts


def chain(names, lockups=()):
    cells = [{"name": name, "kind": "flop"} for name in names]
    cells += [{"name": name, "kind": "lockup"} for name in lockups]
    return {"scan_in": "scan_in[0]", "cells": cells}


def test_lengths_and_leaf_changes():
    block = Block([Inst("a", 0, 0, "leaf0"), Inst("b\\[1\\]", 3000, 0, "leaf0"),
                   Inst("c", 3000, 4000, "leaf1"), Inst("scan_lockup_0", 3000, 0, "leaf0")])
    rows = scan_links.measure(block, [chain(["a", "b[1]", "c"], ["scan_lockup_0"])])
    assert rows == [{"chain": "scan_in[0]", "flops": 3, "lockups": 1, "leaf_changes": 1, "length": 7.0}]


def test_cell_missing_from_layout_fails():
    block = Block([Inst("a", 0, 0, "leaf0")])
    with pytest.raises(ValueError, match="not in the layout"):
        scan_links.measure(block, [chain(["a", "b"])])
