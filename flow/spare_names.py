"""The names that flow/setup.tcl defines for the spare cells and the revision ties, read from it, so
that the Python reports and checks use the one definition that the layout steps use."""

import fnmatch
import os
import re

SETUP = os.path.join(os.path.dirname(os.path.abspath(__file__)), "setup.tcl")


class SettingError(Exception):
    pass


def setting(name, path=SETUP):
    """The value of 'set NAME VALUE' in flow/setup.tcl (one word); an error if it is missing."""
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
    """Glob match of an instance or net name (DEF escapes dropped), as Tcl's string match."""
    return fnmatch.fnmatchcase(name.replace("\\", ""), pattern)
