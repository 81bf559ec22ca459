"""Planted-fault operators"""
import re

# Each operator takes one source line and returns the faulty line, or None when
# it does not apply. The list is fixed; draws pick from it in this order.


def _swap(line, a, b):
    if a in line:
        return line.replace(a, b, 1)
    return None


def eq_to_ne(line):
    if "==" in line and "===" not in line:
        return _swap(line, "==", "!=")
    return None


def ne_to_eq(line):
    if "!=" in line and "!==" not in line:
        return _swap(line, "!=", "==")
    return None


def land_to_lor(line):
    return _swap(line, "&&", "||")


def lor_to_land(line):
    return _swap(line, "||", "&&")


def plus_to_minus(line):
    match = re.search(r"(?<=[\w)\]]) \+ (?=[\w(])", line)
    if match:
        return line[:match.start()] + " - " + line[match.end():]
    return None


def const_increment(line):
    match = re.search(r"(\d+)'d(\d+)", line)
    if not match:
        return None
    width, value = int(match.group(1)), int(match.group(2))
    bumped = (value + 1) % (1 << width)
    return line[:match.start()] + f"{width}'d{bumped}" + line[match.end():]


def negate_if(line):
    match = re.search(r"\bif \((.*)\)\s*(begin)?\s*$", line.rstrip())
    if not match:
        return None
    return line[:match.start(1)] + "!(" + match.group(1) + ")" + line[match.end(1):]


def lpf_frequency_halve(line):
    match = re.search(r"(FREQUENCY\s+(?:PORT|NET)\s+\S+\s+)([\d.]+)(\s*MHZ)", line, re.I)
    if not match:
        return None
    value = float(match.group(2)) / 2
    return line[:match.start(2)] + f"{value:g}" + line[match.end(2):]


def lpf_iotype_swap(line):
    if "IO_TYPE=LVDS" in line:
        return line.replace("IO_TYPE=LVDS", "IO_TYPE=LVCMOS25", 1)
    if "IO_TYPE=LVCMOS25" in line:
        return line.replace("IO_TYPE=LVCMOS25", "IO_TYPE=LVCMOS33", 1)
    return None


def lpf_site_shift(line):
    match = re.search(r'(LOCATE\s+COMP\s+"[^"]+"\s+SITE\s+")([A-Z]+)(\d+)(")', line)
    if not match:
        return None
    number = int(match.group(3)) + 1
    return line[:match.start(3)] + str(number) + line[match.end(3):]


def flow_speed_grade(line):
    match = re.search(r"--speed\s+8\b", line)
    if not match:
        return None
    return line[:match.start()] + "--speed 6" + line[match.end():]


def _outside_loop_headers(op):
    # leave for-loop headers alone: a changed step never ends elaboration
    def guarded(line):
        if re.match(r"\s*for\s*\(", line):
            return None
        return op(line)
    guarded.__name__ = op.__name__
    return guarded


RTL_OPERATORS = [_outside_loop_headers(op) for op in
                 (eq_to_ne, ne_to_eq, land_to_lor, lor_to_land, plus_to_minus, const_increment, negate_if)]
LPF_OPERATORS = [lpf_frequency_halve, lpf_iotype_swap, lpf_site_shift]
FLOW_OPERATORS = [flow_speed_grade]

BY_NAME = {op.__name__: op for op in RTL_OPERATORS + LPF_OPERATORS + FLOW_OPERATORS}
