#!/usr/bin/env python3
"""Compare the signal wiring before and after the ECO net by net, and list the wiring that the ECO holds."""
import argparse
import filecmp
import re
import sys
from pathlib import Path

TOKEN = re.compile(r"\(|\)|[^\s()]+")


def number(token, previous, path, name):
    if token == "*":
        if previous is None:
            raise ValueError(f"{path}: net {name} starts a path with '*'")
        return previous
    try:
        return int(token)
    except ValueError:
        raise ValueError(f"{path}: net {name} has '{token}' where a coordinate belongs") from None


def group(tokens, start, path, name):
    """The tokens between the parenthesis at start and its partner, and the index after it."""
    end = start + 1
    while end < len(tokens) and tokens[end] != ")":
        end += 1
    if end == len(tokens):
        raise ValueError(f"{path}: net {name} has an unclosed parenthesis")
    return tokens[start + 1:end], end + 1


def via_layers(lef_paths, def_text):
    """The two routing layers of every via that the tech LEF or the DEF's VIAS section defines."""
    routing = set()
    vias = {}
    for lef_path in lef_paths:
        lef = lef_path.read_text()
        for name, body in re.findall(r"^\s*LAYER\s+(\S+)\s*$(.*?)^\s*END\s+\1\b", lef, re.S | re.M):
            if re.search(r"\bTYPE\s+ROUTING\b", body):
                routing.add(name)
        for name, body in re.findall(r"^\s*VIA\s+(\S+)[^\n]*$(.*?)^\s*END\s+\1\b", lef, re.S | re.M):
            vias[name] = re.findall(r"^\s*LAYER\s+(\S+)\s*;", body, re.M)
    section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", def_text, re.S | re.M)
    for statement in section.group(1).split(";") if section else []:
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        layers = re.search(r"\+\s*LAYERS\s+(\S+)\s+\S+\s+(\S+)", statement)
        vias[words[1]] = list(layers.groups()) if layers else re.findall(r"\+\s*RECT\s+(\S+)", statement)
    return {name: [layer for layer in layers if layer in routing] for name, layers in vias.items()}


def path_shapes(text, path, name, vias):
    """Every wire segment, via and patch of one net's routing, with coordinates made absolute.

    The shapes form a sorted list, so that two writes of the same wiring compare equal whatever the order of
    their paths and the direction in which each segment was written. A path goes on in the via's other
    routing layer, so each via's layers must be known.
    """
    shapes = []
    for part in re.split(r"\bNEW\b", text):
        tokens = TOKEN.findall(part)
        if not tokens:
            raise ValueError(f"{path}: net {name} has an empty routing path")
        layer = tokens[0]
        index = 1
        options = []
        while index < len(tokens) and tokens[index] in ("TAPER", "TAPERRULE", "STYLE", "MASK"):
            step = 1 if tokens[index] == "TAPER" else 2
            options.append(" ".join(tokens[index:index + step]))
            index += step
        options = " ".join(options)
        point = None
        mask = ""
        while index < len(tokens):
            token = tokens[index]
            if token == "(":
                values, index = group(tokens, index, path, name)
                if len(values) not in (2, 3):
                    raise ValueError(f"{path}: net {name} has a point of {len(values)} values")
                x = number(values[0], point[0] if point else None, path, name)
                y = number(values[1], point[1] if point else None, path, name)
                extension = values[2] if len(values) == 3 else ""
                if point is not None:
                    ends = sorted([(x, y, extension), point])
                    shapes.append(("wire", layer, options, mask, *ends[0], *ends[1]))
                point = (x, y, extension)
                mask = ""
            elif token == "MASK":
                mask = tokens[index + 1]
                index += 2
            elif token in ("RECT", "VIRTUAL"):
                if point is None or index + 1 >= len(tokens) or tokens[index + 1] != "(":
                    raise ValueError(f"{path}: net {name} has {token} without a point")
                values, index = group(tokens, index + 1, path, name)
                if token == "RECT":
                    if len(values) != 4:
                        raise ValueError(f"{path}: net {name} has a RECT of {len(values)} values")
                    dx1, dy1, dx2, dy2 = (int(value) for value in values)
                    shapes.append(("rect", layer, mask, point[0] + dx1, point[1] + dy1, point[0] + dx2, point[1] + dy2))
                else:
                    x = number(values[0], point[0], path, name)
                    y = number(values[1], point[1], path, name)
                    point = (x, y, "")
                mask = ""
            elif re.fullmatch(r"[A-Za-z_][\w\-.\[\]]*", token):
                if point is None:
                    raise ValueError(f"{path}: net {name} places via {token} before any point")
                layers = vias.get(token)
                if layers is None or len(layers) != 2 or layer not in layers:
                    raise ValueError(f"{path}: net {name} has via {token} on {layer}, which no LEF or VIAS "
                                     f"statement gives as one of its two routing layers")
                shapes.append(("via", token, mask, point[0], point[1]))
                layer = layers[1] if layer == layers[0] else layers[0]
                point = (point[0], point[1], "")
                mask = ""
                index += 1
            else:
                raise ValueError(f"{path}: net {name} has an unparsed routing token '{token}'")
    return merged(shapes)


def merged(shapes):
    """Collinear wires that touch become one, since a writer may split a wire where another one joins it."""
    tracks = {}
    others = []
    for shape in shapes:
        if shape[0] != "wire" or (shape[4] == shape[7]) == (shape[5] == shape[8]):
            others.append(shape)
            continue
        kind, layer, options, mask, x1, y1, extension1, x2, y2, extension2 = shape
        if y1 == y2:
            tracks.setdefault((layer, options, mask, "x", y1), []).append((x1, extension1, x2, extension2))
        else:
            tracks.setdefault((layer, options, mask, "y", x1), []).append((y1, extension1, y2, extension2))
    for (layer, options, mask, axis, fixed), spans in tracks.items():
        spans.sort()
        runs = [list(spans[0])]
        for start, extension1, end, extension2 in spans[1:]:
            if start <= runs[-1][2]:
                if end >= runs[-1][2]:
                    runs[-1][2:] = [end, extension2]
            else:
                runs.append([start, extension1, end, extension2])
        for start, extension1, end, extension2 in runs:
            if axis == "x":
                others.append(("wire", layer, options, mask, start, fixed, extension1, end, fixed, extension2))
            else:
                others.append(("wire", layer, options, mask, fixed, start, extension1, fixed, end, extension2))
    return sorted(others)


def net_wiring(path, lef_paths=()):
    """Each net's routing and non-default rule as written, and the layers of the vias that it may use."""
    text = path.read_text()
    match = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not match:
        raise ValueError(f"{path}: no NETS section")
    nets = {}
    rules = {}
    for statement in match.group(1).split(";"):
        statement = statement.strip()
        if not statement:
            continue
        if not statement.startswith("- "):
            raise ValueError(f"{path}: unparsed NETS statement '{statement[:60]}'")
        name = statement.split()[1]
        rule = re.search(r"\+\s+NONDEFAULTRULE\s+(\S+)", statement)
        if rule:
            rules[name] = rule.group(1)
        routed = re.search(r"\+\s+ROUTED\b", statement)
        if routed is None:
            nets[name] = ""
            continue
        nets[name] = " ".join(re.split(r"\s\+\s", statement[routed.end():], maxsplit=1)[0].split())
    return nets, rules, via_layers(lef_paths, text)


def same_wiring(name, before, after):
    """Nets written alike are alike. Others are compared shape by shape, since the writer may reorder paths."""
    (before_path, before_nets, before_vias), (after_path, after_nets, after_vias) = before, after
    if before_nets[name] == after_nets[name]:
        return True
    if not before_nets[name] or not after_nets[name]:
        return False
    return (path_shapes(before_nets[name], before_path, name, before_vias)
            == path_shapes(after_nets[name], after_path, name, after_vias))


def compare(args):
    before_def = args.before or args.results / "eco_before.def"
    after_def = args.after or args.results / "eco_after.def"
    listing = args.listing or args.results / "eco_nets.txt"

    if not after_def.is_file():
        try:
            same = filecmp.cmp(args.results / "5_route_drt.odb", args.results / "5_route.odb", shallow=False)
        except OSError as error:
            print(f"eco_wiring: FAIL {error}")
            return 1
        if same:
            print("eco_wiring: no edits, the routed database goes on unchanged")
            return 0
        print(f"eco_wiring: FAIL {after_def} missing although the database changed")
        return 1

    try:
        before, _, before_vias = net_wiring(before_def, args.lef)
        after, _, after_vias = net_wiring(after_def, args.lef)
        planned = set(listing.read_text().split())
        kept = [name for name in before if name in after and name not in planned]
        moved = sorted(name for name in kept if not same_wiring(
            name, (before_def, before, before_vias), (after_def, after, after_vias)))
    except (OSError, ValueError) as error:
        print(f"eco_wiring: FAIL {error}")
        return 1
    added = sorted(set(after) - set(before))
    removed = sorted(set(before) - set(after))
    unrouted = sorted(name for name in after if before.get(name) and not after[name])

    print(f"eco_wiring: {len(planned)} nets rerouted on purpose, {len(added)} new, {len(removed)} removed")
    print(f"eco_wiring: {len(kept) - len(moved)} of {len(kept)} other nets keep their wiring, {len(moved)} were changed by the router")
    for name in moved[:20]:
        print(f"  changed: {name}")
    for name in unrouted[:20]:
        print(f"  routed before, no wiring after: {name}")
    print(f"FIGURE eco_nets_rerouted {len(planned)}")
    print(f"FIGURE eco_other_nets_changed {len(moved)}")
    print(f"FIGURE eco_nets_unrouted {len(unrouted)}")
    return 0


def held(args):
    """Write the shapes of every routed net that the ECO does not reroute, for the router to see as fixed."""
    try:
        nets, rules, vias = net_wiring(args.def_file, args.lef)
        planned = set(args.listing.read_text().split())
        lines = []
        count = 0
        for name, routing in nets.items():
            if not routing or name in planned:
                continue
            count += 1
            lines.append(f"net {name}")
            for shape in path_shapes(routing, args.def_file, name, vias):
                if shape[0] == "wire":
                    kind, layer, options, mask, x1, y1, extension1, x2, y2, extension2 = shape
                    taper = re.search(r"TAPERRULE (\S+)", options)
                    rule = taper.group(1) if taper else "-" if "TAPER" in options else rules.get(name, "-")
                    lines.append(f"wire {layer} {rule} {x1} {y1} {extension1 or '-'} {x2} {y2} {extension2 or '-'}")
                elif shape[0] == "rect":
                    lines.append("rect " + " ".join(str(value) for value in (shape[1], *shape[3:])))
                else:
                    lines.append(f"via {shape[1]} {shape[3]} {shape[4]}")
    except (OSError, ValueError) as error:
        print(f"eco_wiring: FAIL {error}")
        return 1
    args.out.write_text("\n".join(lines) + "\n")
    print(f"eco_wiring: {count} routed nets held, {len(lines) - count} shapes written to {args.out}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    check = commands.add_parser("compare", help="count the nets whose wiring the ECO changed")
    check.add_argument("results", type=Path, help="the variant's results folder")
    check.add_argument("--before", type=Path, help="DEF before the ECO (default RESULTS/eco_before.def)")
    check.add_argument("--after", type=Path, help="DEF after the ECO (default RESULTS/eco_after.def)")
    check.add_argument("--listing", type=Path, help="nets rerouted on purpose (default RESULTS/eco_nets.txt)")
    check.add_argument("--lef", type=Path, action="append", default=[], help="tech LEF with the routing layers and vias")
    check.set_defaults(run=compare)

    hold = commands.add_parser("held", help="shapes of the nets that the ECO keeps, for flow/eco.tcl")
    hold.add_argument("def_file", type=Path, help="DEF of the edited database")
    hold.add_argument("listing", type=Path, help="nets to reroute")
    hold.add_argument("out", type=Path, help="shape listing to write")
    hold.add_argument("--lef", type=Path, action="append", default=[], help="tech LEF with the routing layers and vias")
    hold.set_defaults(run=held)

    args = parser.parse_args()
    return args.run(args)


if __name__ == "__main__":
    sys.exit(main())
