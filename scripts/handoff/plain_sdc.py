#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# plain_sdc.py    Plain SDC of one mode and corner
# -----------------------------------------------------------------------------

import argparse
import re
import sys

# Commands that a plain SDC may hold, and the object queries inside them
COMMANDS = {
    "create_clock", "create_generated_clock", "set_clock_latency", "set_clock_uncertainty",
    "set_clock_transition", "set_propagated_clock", "set_clock_groups", "set_clock_sense", "set_sense",
    "set_input_delay", "set_output_delay", "set_load", "set_driving_cell", "set_drive", "set_input_transition",
    "set_case_analysis", "set_logic_zero", "set_logic_one", "set_timing_derate", "set_false_path",
    "set_max_delay", "set_min_delay", "set_multicycle_path", "set_disable_timing", "set_max_transition",
    "set_max_capacitance", "set_max_fanout", "set_min_pulse_width", "set_clock_gating_check",
    "set_max_time_borrow", "set_ideal_network", "set_operating_conditions", "set_units", "current_design",
    "group_path", "set_data_check", "set_port_fanout_number", "set_fanout_load",
}
QUERIES = {"get_ports", "get_pins", "get_clocks", "get_cells", "get_nets", "get_lib_cells", "get_lib_pins",
           "all_inputs", "all_outputs", "all_clocks", "all_registers", "list"}

# Commands whose every use needs a written reason
EXPLAINED = {"set_case_analysis", "set_logic_zero", "set_logic_one", "set_disable_timing", "set_clock_groups",
             "create_generated_clock", "set_false_path", "set_multicycle_path", "set_max_delay", "set_min_delay",
             "set_sense", "set_clock_sense"}
EXCEPTIONS = {"set_false_path", "set_multicycle_path", "set_max_delay", "set_min_delay", "group_path"}

SECTIONS = [
    ("Clocks",                  {"create_clock", "create_generated_clock", "set_clock_uncertainty",
                                 "set_propagated_clock", "set_clock_transition", "set_clock_groups",
                                 "set_clock_sense", "set_sense"}),
    ("Clocks seen at the ports", set()),
    ("Modes",                   {"set_case_analysis", "set_logic_zero", "set_logic_one", "set_disable_timing"}),
    ("Drive, load and derates", {"set_driving_cell", "set_drive", "set_input_transition", "set_load",
                                 "set_timing_derate", "set_operating_conditions"}),
    ("Port delays",             {"set_input_delay", "set_output_delay"}),
    ("Exceptions",              EXCEPTIONS),
    ("Design rules",            None),
]

RULE = "# " + "-" * 77


class SdcError(Exception):
    pass


# -----------------------------------------------------------------------------
# Reading
# -----------------------------------------------------------------------------

def statements(text):
    """Commands of a Tcl file with continuations joined, each with the comment block right above it."""
    found = []
    comment = []
    pending = ""
    for raw in text.splitlines():
        line = raw.strip()
        if pending:
            pending += " " + line.rstrip("\\").strip()
            if not line.endswith("\\"):
                found.append((pending, comment))
                pending, comment = "", []
            continue
        if not line:
            comment = []
        elif line.startswith("#"):
            body = line.lstrip("#").strip()
            if body and not re.fullmatch(r"[-=#]+", body):
                comment.append(body)
            elif re.fullmatch(r"[-=#]*", body):
                comment = []
        elif line.endswith("\\"):
            pending = line.rstrip("\\").strip()
        else:
            found.append((line, comment))
            comment = []
    return found


def words(statement):
    """Tcl words at the top level of a command."""
    found = []
    current = ""
    depth = 0
    for character in statement:
        if character in "[{":
            depth += 1
        elif character in "]}":
            depth -= 1
        if character.isspace() and depth == 0:
            if current:
                found.append(current)
            current = ""
        else:
            current += character
    if current:
        found.append(current)
    return found


def plain_problems(text):
    """Lines of an SDC that are not plain SDC: sourced files, variables, Tcl commands and queries."""
    problems = []
    for statement, _ in statements(text):
        command = words(statement)[0]
        if command not in COMMANDS:
            problems.append(f"'{command}' is not an SDC command")
        if "$" in statement:
            problems.append(f"variable in '{statement[:60]}'")
        for query in re.findall(r"(?<![\w\]])\[\s*([^\s\]]+)", statement):
            if query not in QUERIES:
                problems.append(f"[{query} ...] in '{statement[:60]}'")
    return problems


# -----------------------------------------------------------------------------
# Reasons from the source constraints
# -----------------------------------------------------------------------------

def features(statement, variables=None):
    """Option and object words of a command, for matching a written command to its source."""
    found = set()
    option = ""
    for word in words(statement)[1:]:
        if variables:
            word = re.sub(r"\$(\w+)", lambda match: variables.get(match.group(1), ""), word)
        if re.fullmatch(r"-[a-z_]+", word):
            option = word
            found.add(option)
            continue
        try:
            found.add(f"value {float(word):g}")
            continue
        except ValueError:
            pass
        for name in re.findall(r"[\w.*/$]+(?:\[[\w*]*\])?", word):
            if name in QUERIES:
                continue
            name = re.sub(r"\$\w+$", "", name)
            name = re.sub(r"\[[\w*]*\]$", "", name)
            name = re.sub(r"[\d*]+$", "", name.split("/")[-1] if "/" in name and option == "" else name)
            if name:
                found.add(f"{option} {name}")
                found.add(name)
    return found


def source_reasons(path):
    """(features, comment) of every explained command in the source file."""
    with open(path) as handle:
        found = statements(handle.read())
    variables = {}
    reasons = []
    previous = (None, [])
    for statement, comment in found:
        parts = words(statement)
        # A command right below another of its kind shares that one's comment.
        if not comment and parts[0] == previous[0]:
            comment = previous[1]
        previous = (parts[0], comment)
        if parts[0] == "set" and len(parts) >= 3:
            variables[parts[1]] = " ".join(parts[2:])
        elif parts[0] in EXPLAINED or parts[0] == "set_timing_derate":
            reasons.append((parts[0], features(statement, variables), comment, len(reasons)))
    return reasons


def reason_for(statement, reasons):
    command = words(statement)[0]
    mine = features(statement)
    best, order, score = None, 0, (0.0, 0.0)
    for other, theirs, comment, place in reasons:
        if other != command or not comment:
            continue
        # A written command is mostly one object of its source command, so
        # the share of its own words found there counts first.
        overlap = (len(mine & theirs) / max(1, len(mine)), len(mine & theirs) / max(1, len(mine | theirs)))
        if overlap > score:
            best, order, score = comment, place, overlap
    return (best, order) if score[0] >= 0.5 else (None, len(reasons))


# -----------------------------------------------------------------------------
# Writing
# -----------------------------------------------------------------------------

def read_arrivals(path):
    arrivals = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if len(fields) < 7:
                raise SdcError(f"{path}: cannot read '{line.strip()}'")
            clock, pin = fields[0], fields[1]
            arrivals[clock] = {"pin": pin, "early": float(fields[2]), "late": float(fields[3]),
                               "period": float(fields[4]), "waveform": [float(value) for value in fields[5:]]}
    return arrivals


def number(value):
    return f"{float(value):.3f}".rstrip("0").rstrip(".")


def tidy(statement):
    """Numbers without trailing zeros."""
    return " ".join(number(word) if re.fullmatch(r"-?\d+\.\d+", word) else word for word in words(statement))


def lists(statement):
    """[list [get_ports {a}] [get_ports {b}]] as [get_ports {a b}]."""
    def join(match):
        items = re.findall(r"\[(get_\w+) \{([^{}]+)\}\]", match.group(1))
        if len({query for query, _ in items}) != 1:
            return match.group(0)
        return f"[{items[0][0]} {{{' '.join(name for _, name in items)}}}]"
    return re.sub(r"\[list ((?:\[get_\w+ \{[^{}]+\}\]\s*)+)\]", join, statement)


def outside_clock(clock):
    return f"{clock}_io"


def convert(statement, arrivals):
    """The statement with reference pins replaced by the clock seen outside."""
    parts = words(statement)
    command = parts[0]
    if command in ("set_input_delay", "set_output_delay") and "-reference_pin" in parts:
        at = parts.index("-reference_pin")
        del parts[at:at + 2]
        clock = re.fullmatch(r"\[get_clocks \{?([^\s}]+)\}?\]", parts[parts.index("-clock") + 1]).group(1)
        if clock not in arrivals:
            raise SdcError(f"no arrival for the reference pin of {clock}")
        parts[parts.index("-clock") + 1] = f"[get_clocks {{{outside_clock(clock)}}}]"
        return [" ".join(parts)]
    if command in EXCEPTIONS:
        for clock in arrivals:
            statement = statement.replace(f"[get_clocks {{{clock}}}]",
                                          f"[get_clocks {{{clock} {outside_clock(clock)}}}]")
        return [statement]
    if command == "set_clock_uncertainty" and parts[-1] in arrivals:
        return [statement, " ".join(parts[:-1] + [outside_clock(parts[-1])])]
    if "-reference_pin" in parts:
        raise SdcError(f"reference pin in '{statement[:60]}'")
    return [statement]


OBJECT = re.compile(r"^\[(get_ports|get_pins|get_clocks|get_lib_cells) \{([^{}]+)\}\]$")


def merge(lines):
    """Commands that differ only in their last object list, as one command."""
    merged = []
    index = {}
    for line in lines:
        parts = words(line)
        match = OBJECT.match(parts[-1]) if len(parts) > 1 else None
        if not match:
            merged.append([line, None, None])
            continue
        key = (" ".join(parts[:-1]), match.group(1))
        if key in index:
            merged[index[key]][2].extend(match.group(2).split())
        else:
            index[key] = len(merged)
            merged.append([" ".join(parts[:-1]), match.group(1), match.group(2).split()])
    written = []
    for head, query, objects in merged:
        if query is None:
            written.append(head)
            continue
        text = f"{head} [{query} {{"
        lines = []
        current = text
        for name in objects:
            if len(current) + len(name) + 1 > 110 and current != text:
                lines.append(current + " \\")
                current = "    " + name
            else:
                current += ("" if current == text else " ") + name
        lines.append(current + "}]")
        written.append("\n".join(lines))
    return written


def section_of(command):
    for title, commands in SECTIONS:
        if commands is not None and command in commands:
            return title
    return "Design rules"


def write(raw_text, arrivals, reasons, mode, corner, source):
    grouped = {title: [] for title, _ in SECTIONS}
    for statement, _ in statements(raw_text):
        command = words(statement)[0]
        if command == "current_design":
            continue
        if command not in COMMANDS:
            raise SdcError(f"'{command}' is not an SDC command")
        reason, order = None, 0
        if command in EXPLAINED or (command == "set_timing_derate" and "[" in statement):
            reason, order = reason_for(statement, reasons)
            if reason is None and command in EXPLAINED:
                raise SdcError(f"no reason in {source} for '{statement[:80]}'")
        for line in convert(statement, arrivals):
            grouped[section_of(command)].append((tidy(lists(line)), reason, order))

    # Exceptions keep the order of the source, where a reason can refer to the one above.
    grouped["Exceptions"].sort(key=lambda item: item[2])
    grouped = {title: [(line, reason) for line, reason, *_ in items] for title, items in grouped.items()}

    # Sign-off times with on-chip variation, which the session sets outside the SDC.
    grouped["Drive, load and derates"].insert(0, (
        "set_operating_conditions -analysis_type on_chip_variation",
        ["The early and late derates below hold at once, on every path, as sign-off times them."]))

    for clock, arrival in sorted(arrivals.items()):
        reason = [
            f"Port budgets on {clock} count from its mean arrival at the registers of the routed block, which is",
            f"the arrival at {arrival['pin']}, the register nearest",
            f"that mean. {outside_clock(clock)} is {clock} as the ports see it, late by that arrival at {corner.upper()},",
            "so this file holds for this corner only.",
        ]
        waveform = " ".join(number(value) for value in arrival["waveform"])
        grouped["Clocks seen at the ports"] += [
            (f"create_clock -name {outside_clock(clock)} -period {number(arrival['period'])} -waveform {{{waveform}}}",
             reason),
            (f"set_clock_latency -min {number(arrival['early'])} [get_clocks {{{outside_clock(clock)}}}]", reason),
            (f"set_clock_latency -max {number(arrival['late'])} [get_clocks {{{outside_clock(clock)}}}]", reason),
        ]
    # The outside clocks take the uncertainty of their own clocks.
    uncertainties = [(line, reason) for line, reason in grouped["Clocks"] if line.startswith("set_clock_uncertainty")
                     and words(line)[-1] in {outside_clock(clock) for clock in arrivals}]
    grouped["Clocks"] = [item for item in grouped["Clocks"] if item not in uncertainties]
    grouped["Clocks seen at the ports"] += uncertainties

    name = f"dpin_{mode}_{corner}.sdc"
    out = [RULE, f"# {name:<20}dpin {mode} mode constraints at {corner.upper()} (ps, fF)", RULE, ""]
    out += [f"# Written from {source} as read on the routed block at {corner.upper()}, with every",
            "# value resolved. Clocks are propagated. Generated by scripts/handoff/plain_sdc.py.", ""]
    for title, _ in SECTIONS:
        items = grouped[title]
        if not items:
            continue
        out += [RULE, f"# {title}", RULE, ""]
        previous = None
        block = []
        for line, reason in items:
            if reason != previous and block:
                out += (block if title == "Clocks" else merge(block)) + [""]
                block = []
            if reason != previous and reason:
                out += [f"# {text}" for text in reason]
            previous = reason
            block.append(line)
        out += (block if title == "Clocks" else merge(block)) + [""]
    return "\n".join(out)


def main(argv=None):
    parser = argparse.ArgumentParser(description="Plain SDC from the constraints as read on the routed block")
    parser.add_argument("--raw", required=True, help="write_sdc output of the session")
    parser.add_argument("--arrivals", required=True, help="clock arrival at each reference pin")
    parser.add_argument("--source", required=True, help="the constraints that the session read")
    parser.add_argument("--mode", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args(argv)

    try:
        with open(arguments.raw) as handle:
            raw_text = handle.read()
        text = write(raw_text, read_arrivals(arguments.arrivals), source_reasons(arguments.source),
                     arguments.mode, arguments.corner, arguments.source)
        problems = plain_problems(text)
        if problems:
            raise SdcError(problems[0])
    except (OSError, SdcError) as error:
        print(f"plain_sdc: FAIL ({error})")
        return 1
    with open(arguments.out, "w") as handle:
        handle.write(text)
    print(f"plain_sdc: {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
