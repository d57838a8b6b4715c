# ============================================================================
# tech_vars.py
# Variables of the generated technology make include
# ============================================================================

import re


class Unreadable(Exception):
    pass


def make_variables(path, required, nonempty=False):
    values = {}
    try:
        with open(path) as source:
            for line in source:
                match = re.match(r"^\s*([A-Z_]+)\s*=\s*(.*?)\s*$", line)
                if match:
                    values[match.group(1)] = match.group(2).split()
    except OSError as error:
        raise Unreadable("technology %s: %s" % (path, error))
    for name in required:
        if name not in values or (nonempty and not values[name]):
            raise Unreadable("technology %s has no %s" % (path, name))
    return values
