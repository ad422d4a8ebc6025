"""Timing model comparison between two releases.

Lists every port whose arcs or pin capacitance moved between two Liberty
views of the block, with the largest change of each table.
Run as: python3 scripts/compare_models.py OLD.lib NEW.lib [--threshold NS]
"""

import argparse
import re
import sys

STATEMENT = re.compile(r'\s*(?:(\w+)\s*\(([^)]*)\)\s*\{|(\w+)\s*\(([^)]*)\)\s*;|(\w+)\s*:\s*([^;]*);|(\}))', re.S)


def fail(message):
    print(f"compare models: FAIL {message}", flush=True)
    sys.exit(1)


def parse(path):
    """Groups of a Liberty file as nested dictionaries."""
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    root = {"kind": "root", "name": "", "attributes": {}, "groups": []}
    stack = [root]
    position = 0
    while position < len(text):
        if not text[position:].strip():
            break
        match = STATEMENT.match(text, position)
        if match is None:
            fail(f"{path}: unparsed text near {text[position:position + 60]!r}")
        group, group_name, complex_name, complex_value, simple_name, simple_value, close = match.groups()
        if group is not None:
            child = {"kind": group, "name": group_name.strip().strip('"'), "attributes": {}, "groups": []}
            stack[-1]["groups"].append(child)
            stack.append(child)
        elif complex_name is not None:
            stack[-1]["attributes"][complex_name] = complex_value
        elif simple_name is not None:
            stack[-1]["attributes"][simple_name] = simple_value.strip().strip('"')
        else:
            if len(stack) == 1:
                fail(f"{path}: unbalanced braces")
            stack.pop()
        position = match.end()
    if len(stack) != 1:
        fail(f"{path}: {len(stack) - 1} groups not closed")
    return root


def read_model(path):
    """Pins of a Liberty view: capacitance and the values of each timing table."""
    model = {}

    def walk(group):
        if group["kind"] == "pin":
            capacitance = group["attributes"].get("capacitance")
            tables = {}
            for timing in group["groups"]:
                if timing["kind"] != "timing":
                    continue
                kind = timing["attributes"].get("timing_type", "combinational")
                related = timing["attributes"].get("related_pin")
                if related is None:
                    if not kind.endswith("clock_tree_path"):
                        fail(f"{path}: an arc of pin {group['name']} has no related pin")
                    related = group["name"]
                for table in timing["groups"]:
                    values = table["attributes"].get("values")
                    if values is None:
                        fail(f"{path}: table {table['kind']} of pin {group['name']} has no values")
                    numbers = [float(v) for v in re.split(r'[",\s]+', values) if v]
                    tables[(related, kind, table["kind"])] = numbers
            model[group["name"]] = {"capacitance": float(capacitance) if capacitance else None, "tables": tables}
        for child in group["groups"]:
            walk(child)

    walk(parse(path))
    if not model:
        fail(f"{path} holds no pin")
    return model


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("old", help="Liberty view of the earlier release")
    parser.add_argument("new", help="Liberty view of the later release")
    parser.add_argument("--threshold", type=float, default=0.0005, help="smallest change reported, in ns or pF")
    args = parser.parse_args()

    print(f"compare models: {args.old} against {args.new}", flush=True)
    old = read_model(args.old)
    new = read_model(args.new)
    arcs = sum(len(pin["tables"]) for pin in old.values())
    print(f"compare models: {len(old)} and {len(new)} pins, {arcs} tables in the earlier view", flush=True)

    moved = []
    for name in sorted(set(old) | set(new)):
        if name not in old or name not in new:
            moved.append((name, "pin only in " + ("the later" if name in new else "the earlier") + " view", 0.0))
            continue
        before, after = old[name], new[name]
        if before["capacitance"] != after["capacitance"] and (
                before["capacitance"] is None or after["capacitance"] is None
                or abs(before["capacitance"] - after["capacitance"]) >= args.threshold / 1000):
            moved.append((name, f"capacitance {before['capacitance']} to {after['capacitance']} pF", 0.0))
        for key in sorted(set(before["tables"]) | set(after["tables"])):
            if key not in before["tables"] or key not in after["tables"]:
                moved.append((name, f"arc {key[0]} {key[1]} {key[2]} only in one view", 0.0))
                continue
            a, b = before["tables"][key], after["tables"][key]
            if len(a) != len(b):
                moved.append((name, f"arc {key[0]} {key[1]} {key[2]} has another table size", 0.0))
                continue
            change = max((y - x for x, y in zip(a, b)), key=abs)
            if abs(change) >= args.threshold:
                moved.append((name, f"{key[2]} from {key[0]} ({key[1]}) {change * 1000:+.1f} ps", change))

    # One line a port: its largest change and how many of its tables moved
    ports = {}
    for name, what, change in moved:
        entry = ports.setdefault(name, {"largest": None, "tables": 0, "other": []})
        if change:
            entry["tables"] += 1
            if entry["largest"] is None or abs(change) > abs(entry["largest"][0]):
                entry["largest"] = (change, what)
        else:
            entry["other"].append(what)
    for name in sorted(ports):
        entry = ports[name]
        parts = []
        if entry["largest"] is not None:
            parts.append(f"largest {entry['largest'][1]}, {entry['tables']} tables moved")
        parts.extend(entry["other"])
        print(f"MOVED {name}: {'; '.join(parts)}")
    print(f"compare models: {len(ports)} of {len(new)} ports moved by {args.threshold * 1000:.1f} ps or more", flush=True)


if __name__ == "__main__":
    main()
