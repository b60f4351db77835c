"""Spare and tie names"""

import fnmatch
import os
import re

SETUP = os.path.join(os.path.dirname(os.path.abspath(__file__)), "setup.tcl")


class SettingError(Exception):
    pass


def setting(name, path=SETUP):
    """One-word setting"""
    if not os.path.isfile(path):
        raise SettingError(f"missing settings file {path}")
    with open(path) as fh:
        m = re.search(rf"^set {re.escape(name)} (\S+)\s*$", fh.read(), re.M)
    if not m:
        raise SettingError(f"{path}: no 'set {name} VALUE'")
    return m.group(1)


def spare_pattern():
    return setting("eis_spare_pattern")


def revision_pattern():
    return setting("eis_revision_ties")


def matches(name, pattern):
    """Glob match as in Tcl"""
    return fnmatch.fnmatchcase(name.replace("\\", ""), pattern)
