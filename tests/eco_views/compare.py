# usage: compare.py views BASE_DIR ECO_DIR CSV
#        compare.py latency WORK CSV
import csv
import fnmatch
import os
import re
import sys
from collections import Counter

CORNERS = ("slow", "typ", "fast")
TIME_TOLERANCE_PS = float(os.environ.get("TIME_TOLERANCE_PS", "1"))
# pins whose arcs the change itself alters; their differences are printed, not judged
CHANGED_PINS = os.environ.get("CHANGED_PINS", "").split()
# with CLOCK_ARCS_ONLY=1 only the clock pins' insertion delays are judged, and
# the other arcs are left to the top's budget table and flat timing
CLOCK_ARCS_ONLY = os.environ.get("CLOCK_ARCS_ONLY", "0") == "1"
CAPACITANCE_TOLERANCE_FF = float(os.environ.get("CAPACITANCE_TOLERANCE_FF", "0.1"))
LATENCY_TOLERANCE_PS = float(os.environ.get("LATENCY_TOLERANCE_PS", "1"))

# a difference of exactly the limit passes, though float subtraction leaves it a little over
ROUNDING = 1e-9

failures = 0
rows = []


def ok(message):
    print(f"ok   {message}")


def fail(message):
    global failures
    failures += 1
    print(f"FAIL {message}")


def note(message):
    print(f"note {message}")


def examples(items, count=5):
    items = list(items)
    shown = ", ".join(str(item) for item in items[:count])
    return shown + (f" and {len(items) - count} more" if len(items) > count else "")


def number(token):
    try:
        return float(token)
    except ValueError:
        return None


def read_text(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise OSError(f"missing or empty: {path}")
    with open(path) as stream:
        return stream.read()


# abstract

def normalize(tokens):
    result = []
    for token in tokens:
        value = number(token)
        result.append(token if value is None else f"{value:.4f}".rstrip("0").rstrip("."))
    return tuple(result)


def read_lef(path):
    text = re.sub(r"#[^\n]*", "", read_text(path))
    tokens = text.replace(";", " ; ").split()
    lef = {"header": [], "macros": {}}
    macro = pin = None
    block = None
    layer = None
    i = 0
    while i < len(tokens):
        word = tokens[i]
        if word == "END":
            if block in ("PORT", "OBS"):
                block = None
                i += 1
                continue
            name = tokens[i + 1] if i + 1 < len(tokens) else ""
            if pin is not None and name == pin:
                pin = None
            elif macro is not None and name == macro["name"]:
                macro = None
            else:
                lef["header"].append(("END", name))
            i += 2
            continue
        if macro is None and word == "MACRO":
            macro = {"name": tokens[i + 1], "statements": [], "pins": {}, "obstructions": Counter()}
            lef["macros"][macro["name"]] = macro
            i += 2
            continue
        if macro is not None and pin is None and block is None and word == "PIN":
            pin = tokens[i + 1].replace("\\", "")
            macro["pins"][pin] = {"statements": [], "antenna": [], "shapes": Counter()}
            i += 2
            continue
        if macro is not None and word in ("PORT", "OBS"):
            block = word
            layer = None
            i += 1
            continue
        if word in ("UNITS", "PROPERTYDEFINITIONS") and macro is None:
            lef["header"].append((word,))
            i += 1
            continue
        end = tokens.index(";", i) if ";" in tokens[i:] else len(tokens)
        statement = normalize(tokens[i:end])
        i = end + 1
        if macro is None:
            lef["header"].append(statement)
        elif block is not None:
            if statement[0] == "LAYER":
                layer = statement[1]
                continue
            shapes = macro["obstructions"] if block == "OBS" else macro["pins"][pin]["shapes"]
            shapes[(layer,) + statement] += 1
        elif pin is not None:
            kind = "antenna" if statement[0].startswith("ANTENNA") else "statements"
            macro["pins"][pin][kind].append(statement)
        else:
            macro["statements"].append(statement)
    return lef


def shape_text(shapes):
    return "; ".join(" ".join(shape) for shape in sorted(shapes.elements()))


def compare_abstract(base_dir, eco_dir):
    names = [os.path.join(folder, "views", "nfc_channel.lef") for folder in (base_dir, eco_dir)]
    try:
        base, eco = (read_lef(name) for name in names)
    except (OSError, IndexError) as error:
        fail(f"abstract: cannot read: {error}")
        return

    # outline
    if base["header"] != eco["header"]:
        fail("abstract: the LEF headers (units, version, dividers) differ")
    if list(base["macros"]) != ["nfc_channel"] or list(eco["macros"]) != ["nfc_channel"]:
        fail(f"abstract: macros {list(base['macros'])} and {list(eco['macros'])}, expected nfc_channel alone")
        return
    base, eco = base["macros"]["nfc_channel"], eco["macros"]["nfc_channel"]
    size = [" ".join(statement[1:]) for statement in base["statements"] if statement[0] == "SIZE"]
    rows.append(["abstract", "", "nfc_channel", "size", " ".join(size),
                 " ".join(" ".join(s[1:]) for s in eco["statements"] if s[0] == "SIZE"), "", "", ""])
    if base["statements"] == eco["statements"] and size:
        ok(f"abstract: MACRO nfc_channel SIZE {size[0]}, class, origin and symmetry the same")
        rows[-1][-1] = "ok"
    else:
        differing = set(base["statements"]) ^ set(eco["statements"])
        fail(f"abstract: MACRO statements differ: {examples(' '.join(s) for s in sorted(differing))}")
        rows[-1][-1] = "FAIL"

    # pins
    missing = sorted(set(base["pins"]) - set(eco["pins"]))
    extra = sorted(set(eco["pins"]) - set(base["pins"]))
    if missing:
        fail(f"abstract: {len(missing)} pins missing in the ECO: {examples(missing)}")
    if extra:
        fail(f"abstract: {len(extra)} pins only in the ECO: {examples(extra)}")
    common = sorted(set(base["pins"]) & set(eco["pins"]))
    changed = [name for name in common if base["pins"][name]["statements"] != eco["pins"][name]["statements"]]
    moved = [name for name in common if base["pins"][name]["shapes"] != eco["pins"][name]["shapes"]]
    if changed:
        fail(f"abstract: direction or use differs on {len(changed)} pins: {examples(changed)}")
    if moved:
        fail(f"abstract: shapes or layers differ on {len(moved)} pins: {examples(moved)}")
        for name in moved[:3]:
            print(f"     {name} base: {shape_text(base['pins'][name]['shapes'])}")
            print(f"     {name} eco:  {shape_text(eco['pins'][name]['shapes'])}")
    if not (missing or extra or changed or moved):
        shapes = sum(sum(pin["shapes"].values()) for pin in base["pins"].values())
        ok(f"abstract: {len(common)} pins with the same direction, use, layers and {shapes} shapes")
    rows.append(["abstract", "", "pins", "count", len(base["pins"]), len(eco["pins"]), "", "",
                 "FAIL" if missing or extra or changed or moved else "ok"])
    rows.append(["abstract", "", "pins", "moved", "", len(moved), "", 0, "FAIL" if moved else "ok"])

    # obstructions
    if base["obstructions"] == eco["obstructions"]:
        ok(f"abstract: {sum(base['obstructions'].values())} obstruction shapes the same")
    else:
        differing = (base["obstructions"] - eco["obstructions"]) + (eco["obstructions"] - base["obstructions"])
        fail(f"abstract: obstructions differ in {sum(differing.values())} shapes: {examples(' '.join(s) for s in differing)}")
    rows.append(["abstract", "", "obstructions", "shapes", sum(base["obstructions"].values()),
                 sum(eco["obstructions"].values()), "", "",
                 "ok" if base["obstructions"] == eco["obstructions"] else "FAIL"])

    # antenna figures may follow a rerouted net
    antenna = [name for name in common if base["pins"][name]["antenna"] != eco["pins"][name]["antenna"]]
    if antenna:
        note(f"abstract: antenna figures differ on {len(antenna)} pins: {examples(antenna, 12)}")
        for name in antenna[:12]:
            before = " ".join(" ".join(s) for s in base["pins"][name]["antenna"] if s[0] != "ANTENNAMODEL")
            after = " ".join(" ".join(s) for s in eco["pins"][name]["antenna"] if s[0] != "ANTENNAMODEL")
            print(f"     {name}: {before} -> {after}")
    else:
        note("abstract: antenna figures the same on every pin")
    rows.append(["abstract", "", "pins", "antenna differs", "", len(antenna), "", "", "note"])


# timing views

def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return re.findall(r'"[^"]*"|[(){}:;,]|[^\s(){}:;,"]+', text)


def parse_liberty(tokens, i=0):
    children = []
    while i < len(tokens) and tokens[i] != "}":
        name = tokens[i]
        i += 1
        if i < len(tokens) and tokens[i] == ":":
            children.append((name, "attribute", tokens[i + 1].strip('"'), None))
            i += 2
        elif i < len(tokens) and tokens[i] == "(":
            arguments = []
            i += 1
            while tokens[i] != ")":
                if tokens[i] != ",":
                    arguments.append(tokens[i].strip('"'))
                i += 1
            i += 1
            if i < len(tokens) and tokens[i] == "{":
                body, i = parse_liberty(tokens, i + 1)
                children.append((name, "group", arguments, body))
                i += 1
            else:
                children.append((name, "complex", arguments, None))
        else:
            raise ValueError(f"unexpected {name!r} near token {i}")
        if i < len(tokens) and tokens[i] == ";":
            i += 1
    return children, i


def floats(arguments):
    return [float(value) for argument in arguments for value in re.split(r"[,\s]+", argument.strip()) if value]


def scale(text, units):
    match = re.fullmatch(r"\s*([0-9.]+)\s*([a-zA-Z]+)\s*", text)
    if not match or match.group(2).lower() not in units:
        raise ValueError(f"unit {text!r}")
    return float(match.group(1)) * units[match.group(2).lower()]


def read_liberty(path):
    top, _ = parse_liberty(liberty_tokens(read_text(path)))
    libraries = [child for child in top if child[0] == "library"]
    if len(libraries) != 1:
        raise ValueError(f"{path} holds {len(libraries)} libraries")
    body = libraries[0][3]
    header = []
    time_unit = capacitance_unit = None
    cells = []
    for name, kind, value, children in body:
        if name == "cell":
            cells.append((value[0], children))
            continue
        if name == "time_unit":
            time_unit = scale(value, {"ns": 1e-9, "ps": 1e-12, "us": 1e-6})
        if name == "capacitive_load_unit":
            capacitance_unit = float(value[0]) * {"pf": 1e-12, "ff": 1e-15}[value[1].lower()]
        if name != "library":
            header.append(repr((name, kind, value, children)))
    if time_unit is None or capacitance_unit is None:
        raise ValueError(f"{path} gives no time_unit or capacitive_load_unit")
    if len(cells) != 1:
        raise ValueError(f"{path} holds {len(cells)} cells")
    view = {"name": libraries[0][2][0], "header": header, "time_unit": time_unit,
            "capacitance_unit": capacitance_unit, "cell": cells[0][0], "cell_attributes": {},
            "pins": {}, "arcs": {}}
    for name, kind, value, children in cells[0][1]:
        if name in ("pin", "bus", "pg_pin"):
            add_pin(view, name, value[0], children, None)
        elif kind == "attribute":
            view["cell_attributes"][name] = value
    return view


def add_pin(view, kind, name, children, bus):
    pin = {"kind": kind, "bus": bus, "attributes": {}}
    view["pins"][name] = pin
    seen = Counter()
    for child, child_kind, value, body in children:
        if child == "pin" and child_kind == "group":
            add_pin(view, "pin", value[0], body, name)
        elif child == "timing" and child_kind == "group":
            attributes = {key: item for key, item_kind, item, _ in body if item_kind == "attribute"}
            key = tuple(attributes.get(word, "") for word in ("related_pin", "timing_type", "timing_sense", "when"))
            seen[key] += 1
            tables = {}
            for table, table_kind, template, rows_of_table in body:
                if table_kind != "group":
                    continue
                parts = {part: floats(arguments) for part, part_kind, arguments, _ in rows_of_table
                         if part_kind == "complex"}
                tables[table] = (template, parts)
            view["arcs"][(name,) + key + (seen[key],)] = tables
        elif child_kind == "attribute":
            pin["attributes"][child] = value


def arc_name(key):
    pin, related, timing_type, sense, when, count = key
    text = f"{pin} {timing_type}" + (f" from {related}" if related else "")
    return text + (f" when {when}" if when else "") + (f" #{count}" if count > 1 else "")


def compare_timing(base_dir, eco_dir, corner):
    label = f"timing {corner}"
    names = [os.path.join(folder, "views", f"nfc_channel_{corner}.lib") for folder in (base_dir, eco_dir)]
    try:
        base, eco = (read_liberty(name) for name in names)
    except (OSError, ValueError, IndexError, KeyError) as error:
        fail(f"{label}: cannot read: {error}")
        rows.append(["timing", corner, "view", "read", "", "", "", "", "FAIL"])
        return

    # library and cell
    if base["header"] != eco["header"] or base["name"] != eco["name"] or base["cell"] != eco["cell"]:
        fail(f"{label}: library name, units, templates or bus types differ")
    elif base["cell_attributes"] != eco["cell_attributes"]:
        differing = sorted(set(base["cell_attributes"].items()) ^ set(eco["cell_attributes"].items()))
        fail(f"{label}: cell attributes differ: {examples(differing)}")
    else:
        ok(f"{label}: library {base['name']}, cell {base['cell']}, units and templates the same")
    time_limit = TIME_TOLERANCE_PS * 1e-12 / base["time_unit"]
    capacitance_limit = CAPACITANCE_TOLERANCE_FF * 1e-15 / base["capacitance_unit"]
    to_ps = base["time_unit"] / 1e-12
    to_ff = base["capacitance_unit"] / 1e-15

    # pins
    missing = sorted(set(base["pins"]) - set(eco["pins"]))
    extra = sorted(set(eco["pins"]) - set(base["pins"]))
    common = sorted(set(base["pins"]) & set(eco["pins"]))
    largest_capacitance = (0.0, "")
    capacitance_over = []
    changed = []
    for name in common:
        before, after = base["pins"][name], eco["pins"][name]
        if (before["kind"], before["bus"]) != (after["kind"], after["bus"]):
            changed.append(name)
        for attribute in sorted(set(before["attributes"]) | set(after["attributes"])):
            old, new = before["attributes"].get(attribute), after["attributes"].get(attribute)
            if "capacitance" in attribute and number(old or "") is not None and number(new or "") is not None:
                difference = abs(float(new) - float(old))
                if difference > largest_capacitance[0]:
                    largest_capacitance = (difference, f"{name} {attribute}")
                if difference > capacitance_limit + ROUNDING:
                    capacitance_over.append(f"{name} {attribute} {old} -> {new}")
            elif old != new:
                changed.append(f"{name} {attribute} {old} -> {new}")
    if missing or extra or changed:
        fail(f"{label}: pins differ, {len(missing)} missing in the ECO ({examples(missing)}), "
             f"{len(extra)} only in the ECO ({examples(extra)}), {len(changed)} changed ({examples(changed)})")
    else:
        ok(f"{label}: {len(common)} pins and buses with the same names, directions and clock flags")
    rows.append(["timing", corner, "pins", "count", len(base["pins"]), len(eco["pins"]), "", "",
                 "FAIL" if missing or extra or changed else "ok"])

    # arcs and constraints
    missing = sorted(set(base["arcs"]) - set(eco["arcs"]))
    extra = sorted(set(eco["arcs"]) - set(base["arcs"]))
    if missing or extra:
        fail(f"{label}: arcs differ, {len(missing)} missing in the ECO ({examples(arc_name(k) for k in missing)}), "
             f"{len(extra)} only in the ECO ({examples(arc_name(k) for k in extra)})")
    else:
        ok(f"{label}: {len(base['arcs'])} arcs and constraints, the same in both")
    rows.append(["timing", corner, "arcs", "count", len(base["arcs"]), len(eco["arcs"]), "", "",
                 "FAIL" if missing or extra else "ok"])
    largest_time = (0.0, "")
    time_over = []
    shapes = []
    changed = (0.0, "")
    for key in sorted(set(base["arcs"]) & set(eco["arcs"])):
        before, after = base["arcs"][key], eco["arcs"][key]
        if any(fnmatch.fnmatchcase(key[0], pattern) for pattern in CHANGED_PINS) or (
                CLOCK_ARCS_ONLY and not key[2].endswith("clock_tree_path")):
            for table in sorted(set(before) & set(after)):
                for part in before[table][1]:
                    if part == "values" and part in after[table][1]:
                        for old, new in zip(before[table][1][part], after[table][1][part]):
                            if abs(new - old) > changed[0]:
                                changed = (abs(new - old), f"{arc_name(key)} {table} {old:g} -> {new:g}")
            continue
        for table in sorted(set(before) | set(after)):
            where = f"{arc_name(key)} {table}"
            if table not in before or table not in after:
                shapes.append(f"{where} in one view only")
                continue
            (old_template, old_parts), (new_template, new_parts) = before[table], after[table]
            if old_template != new_template or set(old_parts) != set(new_parts) or any(
                    len(old_parts[part]) != len(new_parts[part]) for part in old_parts):
                shapes.append(f"{where} template or size")
                continue
            for part in old_parts:
                for index, (old, new) in enumerate(zip(old_parts[part], new_parts[part])):
                    difference = abs(new - old)
                    if part != "values":
                        if difference > ROUNDING:
                            shapes.append(f"{where} {part}")
                            break
                        continue
                    if difference > largest_time[0]:
                        largest_time = (difference, f"{where}[{index}] {old:g} -> {new:g}")
                    if difference > time_limit + ROUNDING:
                        time_over.append(f"{where}[{index}] {old:g} -> {new:g}")
            if key[2].endswith("clock_tree_path") and old_parts.get("values") and new_parts.get("values"):
                old, new = old_parts["values"][0], new_parts["values"][0]
                rows.append(["timing", corner, f"{key[0]} {key[2]}", table, old, new, f"{(new - old) * to_ps:.3f}",
                             TIME_TOLERANCE_PS, "FAIL" if abs(new - old) > time_limit + ROUNDING else "ok"])
    if CHANGED_PINS or CLOCK_ARCS_ONLY:
        judged = "the clock pins' insertion delays" if CLOCK_ARCS_ONLY else "arcs"
        note(f"{label}: only {judged} judged, {' '.join(CHANGED_PINS)} left out, largest difference elsewhere {changed[0] * to_ps:.3f} ps"
             + (f" at {changed[1]}" if changed[1] else ""))
    if shapes:
        fail(f"{label}: {len(shapes)} tables differ in template, index or size: {examples(shapes)}")
    message = f"largest difference {largest_time[0] * to_ps:.3f} ps" + (f" at {largest_time[1]}" if largest_time[1] else "")
    if time_over:
        fail(f"{label}: {len(time_over)} table values differ by more than {TIME_TOLERANCE_PS:g} ps, {message}: {examples(time_over, 3)}")
    else:
        ok(f"{label}: every table value within {TIME_TOLERANCE_PS:g} ps, {message}")
    rows.append(["timing", corner, largest_time[1], "largest time difference ps", "", "",
                 f"{largest_time[0] * to_ps:.3f}", TIME_TOLERANCE_PS, "FAIL" if time_over else "ok"])
    message = (f"largest difference {largest_capacitance[0] * to_ff:.3f} fF"
               + (f" at {largest_capacitance[1]}" if largest_capacitance[1] else ""))
    if capacitance_over:
        fail(f"{label}: {len(capacitance_over)} capacitances differ by more than {CAPACITANCE_TOLERANCE_FF:g} fF, {message}: {examples(capacitance_over, 3)}")
    else:
        ok(f"{label}: every pin capacitance within {CAPACITANCE_TOLERANCE_FF:g} fF, {message}")
    rows.append(["timing", corner, largest_capacitance[1], "largest capacitance difference fF", "", "",
                 f"{largest_capacitance[0] * to_ff:.3f}", CAPACITANCE_TOLERANCE_FF,
                 "FAIL" if capacitance_over else "ok"])


# clock latency

def read_figures(path):
    figures = {}
    sinks = {}
    for line in read_text(path).splitlines():
        words = line.split()
        if words and words[0] == "figure":
            figures[tuple(words[1:4])] = float(words[4])
        elif words and words[0] == "sink":
            sinks[(words[1], words[2])] = (float(words[3]), float(words[4]))
    if not figures:
        raise ValueError(f"no figures in {path}")
    return figures, sinks


def compare_latency(work):
    print(f"{'corner':6} {'clock':8} {'sinks':16} {'count':>11}  {'min ns':>15}  {'max ns':>15}  {'mean ns':>15}  {'diff ps':>7}")
    print(f"{'':6} {'':8} {'':16} {'base   eco':>11}  {'base     eco':>15}  {'base     eco':>15}  {'base     eco':>15}")
    for corner in CORNERS:
        try:
            base, base_sinks = read_figures(os.path.join(work, f"base_{corner}.figures"))
            eco, eco_sinks = read_figures(os.path.join(work, f"eco_{corner}.figures"))
        except (OSError, ValueError) as error:
            fail(f"latency {corner}: no figures to compare: {error}")
            rows.append(["latency", corner, "", "", "", "", "", LATENCY_TOLERANCE_PS, "FAIL"])
            continue
        for clock in ("clk", "ring_clk"):
            groups = sorted({key[1] for key in base if key[0] == clock} | {key[1] for key in eco if key[0] == clock},
                            key=lambda group: (group != "registers", group))
            if not groups:
                fail(f"latency {corner} {clock}: no sinks in either build")
                continue
            largest = 0.0
            problems = []
            for group in groups:
                cells = []
                row_largest = 0.0
                for figure in ("count", "min", "max", "mean"):
                    old, new = base.get((clock, group, figure)), eco.get((clock, group, figure))
                    if old is None and new is None:
                        cells.append(f"{'-':>7} {'-':>7}")
                        continue
                    if old is None or new is None:
                        problems.append(f"{group} {figure} in one build only")
                        cells.append(f"{old if old is not None else '-':>7} {new if new is not None else '-':>7}")
                        continue
                    if figure == "count":
                        cells.append(f"{int(old):5d} {int(new):5d}")
                        if old != new:
                            problems.append(f"{group} has {int(old)} sinks in the base and {int(new)} in the ECO")
                        rows.append(["latency", corner, f"{clock} {group}", figure, int(old), int(new),
                                     int(new - old), 0, "FAIL" if old != new else "ok"])
                        continue
                    difference = (new - old) * 1000
                    largest = max(largest, abs(difference))
                    row_largest = max(row_largest, abs(difference))
                    over = abs(difference) > LATENCY_TOLERANCE_PS + ROUNDING
                    if over:
                        problems.append(f"{group} {figure} {old:.4f} -> {new:.4f} ns")
                    cells.append(f"{old:7.4f} {new:7.4f}")
                    rows.append(["latency", corner, f"{clock} {group}", f"{figure} ns", f"{old:.6f}", f"{new:.6f}",
                                 f"{difference:.3f}", LATENCY_TOLERANCE_PS, "FAIL" if over else "ok"])
                print(f"{corner:6} {clock:8} {group:16} " + "  ".join(cells) + f"  {row_largest:7.3f}")
            message = f"largest difference {largest:.3f} ps"
            if problems:
                fail(f"latency {corner} {clock}: {message}, limit {LATENCY_TOLERANCE_PS:g} ps: {examples(problems)}")
            else:
                ok(f"latency {corner} {clock}: every figure within {LATENCY_TOLERANCE_PS:g} ps, {message}")

            # every common sink, since a moved trunk can leave the extremes alone
            common = [key for key in base_sinks if key[0] == clock and key in eco_sinks]
            if common:
                shift, pin = max((max(abs(eco_sinks[key][0] - base_sinks[key][0]),
                                      abs(eco_sinks[key][1] - base_sinks[key][1])) * 1000, key[1]) for key in common)
                moved = sum(1 for key in common if max(abs(eco_sinks[key][0] - base_sinks[key][0]),
                                                       abs(eco_sinks[key][1] - base_sinks[key][1])) * 1000
                            > LATENCY_TOLERANCE_PS + ROUNDING)
                message = (f"latency {corner} {clock}: {moved} of {len(common)} common sinks moved by more than "
                           f"{LATENCY_TOLERANCE_PS:g} ps" + (f", the most {shift:.3f} ps at {pin}" if shift > 0 else ""))
                if moved:
                    fail(message)
                else:
                    ok(message)


def main():
    if len(sys.argv) == 5 and sys.argv[1] == "views":
        checks = [lambda: compare_abstract(sys.argv[2], sys.argv[3])]
        checks += [lambda corner=corner: compare_timing(sys.argv[2], sys.argv[3], corner) for corner in CORNERS]
    elif len(sys.argv) == 4 and sys.argv[1] == "latency":
        checks = [lambda: compare_latency(sys.argv[2])]
    else:
        fail(f"usage: {sys.argv[0]} views BASE_DIR ECO_DIR CSV | latency WORK CSV")
        return 1

    # an input that the parsers don't expect fails its check and leaves the others to run
    for check in checks:
        try:
            check()
        except Exception as error:
            fail(f"{sys.argv[1]} comparison stopped: {type(error).__name__}: {error}")
    with open(sys.argv[-1], "a", newline="") as stream:
        csv.writer(stream).writerows(rows)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
