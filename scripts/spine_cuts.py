#!/usr/bin/env python3
# Table of cuts of the top's spine, from a netlist and a plan of its units
import argparse
import fnmatch
import math
import os
import re
import shlex
import sys
import tomllib
from collections import defaultdict


class PlanError(Exception):
    pass


# Kit

def lef_fields(path, head, field):
    # Each line matching field, with the name of the last head line above it
    name = None
    with open(path) as lef:
        for line in lef:
            match = re.match(head, line)
            if match:
                name = match.group(1)
            match = re.match(field, line)
            if match and name:
                yield name, match


def read_kit(platform):
    directions = {}
    for layer, match in lef_fields(os.path.join(platform, "lef", "asap7_tech_1x_201209.lef"),
                                   r"\s*LAYER\s+(\S+)\s*$", r"\s*DIRECTION\s+(HORIZONTAL|VERTICAL)"):
        directions[layer] = match.group(1)
    tracks = defaultdict(list)
    with open(os.path.join(platform, "openRoad", "make_tracks.tcl")) as script:
        for line in script:
            words = line.split()
            if len(words) < 10 or words[0] != "make_tracks":
                continue
            options = dict(zip(words[2::2], map(float, words[3::2])))
            if directions.get(words[1]) == "HORIZONTAL":
                tracks[words[1]].append((options["-y_offset"], options["-y_pitch"]))
            else:
                tracks[words[1]].append((options["-x_offset"], options["-x_pitch"]))
    sizes = {}
    for threshold in ("R", "L", "SL"):
        for name, match in lef_fields(os.path.join(platform, "lef", f"asap7sc7p5t_28_{threshold}_1x_220121a.lef"),
                                      r"MACRO\s+(\S+)", r"\s*SIZE\s+(\S+)\s+BY\s+(\S+)"):
            sizes[name] = float(match.group(1)) * float(match.group(2))
    return tracks, sizes


def track_positions(grid, low, high):
    positions = []
    for offset, pitch in grid:
        first = math.ceil((low - offset) / pitch - 1e-9)
        last = math.floor((high - offset) / pitch + 1e-9)
        positions += [offset + k * pitch for k in range(first, last + 1)]
    return sorted(positions)


def read_slice(path):
    text = open(path).read()
    width, height = map(float, re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)", text).groups())
    pins = {}
    supply = []
    for name, body in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1$", text, re.S | re.M):
        rects = re.findall(r"LAYER (\w+) ;\s*RECT\s+(\S+) (\S+) (\S+) (\S+)", body)
        if "USE POWER" in body or "USE GROUND" in body:
            for x0, y0, x1, y1 in re.findall(r"RECT\s+(\S+) (\S+) (\S+) (\S+)", body):
                supply.append((float(x0), float(x1)))
            continue
        layer, x0, _, x1, _ = rects[0]
        pins[name] = (layer, (float(x0) + float(x1)) / 2)
    return width, height, pins, supply


# Netlist

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}


def read_netlist(path, slice_pins):
    ports = {}
    cells = {}
    nets = defaultdict(list)
    aliases = {}
    instance = None
    header = True

    def bits(expression, where):
        expression = expression.strip()
        if expression.startswith("{"):
            result = []
            for part in re.split(r",\s*", expression[1:-1].strip()):
                result += bits(part, where)
            return result
        if re.fullmatch(r"\d+'[bh][0-9a-fA-F]+", expression):
            return [None]
        if re.fullmatch(r"(\\\S+|[A-Za-z_][\w$]*)(\s*\[\d+\])?", expression):
            return [expression.replace(" ", "")]
        raise PlanError(f"{path}:{where}: cannot read the connection {expression!r}")

    with open(path) as netlist:
        for number, line in enumerate(netlist, 1):
            text = line.strip()
            if not text or text.startswith("/*") or text.startswith("//"):
                continue
            if header:
                if text.endswith(");"):
                    header = False
                continue
            match = re.match(r"(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?(\S+);$", text)
            if match:
                name = match.group(5)
                if match.group(2):
                    high, low = int(match.group(3)), int(match.group(4))
                    for index in range(min(low, high), max(low, high) + 1):
                        ports[f"{name}[{index}]"] = match.group(1)
                else:
                    ports[name] = match.group(1)
                continue
            if re.match(r"wire\s+(\[\d+:\d+\]\s+)?\S+;$", text):
                continue
            match = re.match(r"assign\s+(\S+)\s*=\s*(\S+);$", text)
            if match:
                aliases[match.group(1)] = match.group(2)
                continue
            match = re.match(r"([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\($", text)
            if match:
                instance = match.group(2).lstrip("\\")
                cells[instance] = match.group(1)
                continue
            match = re.match(r"\.(\w+)\((.*)\),?$", text)
            if match and instance:
                pin = match.group(1)
                master = cells[instance]
                for index, net in enumerate(reversed(bits(match.group(2), number))):
                    if net is None:
                        continue
                    if master == "bin_slice":
                        name = f"{pin}[{index}]" if f"{pin}[{index}]" in slice_pins else pin
                        if name not in slice_pins:
                            raise PlanError(f"{path}:{number}: bin_slice has no pin {name}")
                        nets[net].append(("slice", instance, name))
                    else:
                        nets[net].append(("cell", instance, pin in OUTPUT_PINS))
                continue
            if text == ");" and instance:
                instance = None
                continue
            if text == "endmodule":
                continue
            raise PlanError(f"{path}:{number}: cannot classify the line {text[:60]!r}")
    for net in list(nets):
        if net in ports or re.sub(r"\[\d+\]$", "", net) in ports:
            nets[net].append(("port", net, None))
    for port in ports:
        if port not in nets:
            nets[port].append(("port", port, None))
    for target, source in aliases.items():
        nets[source] += nets.pop(target, [])
        if target in ports:
            nets[source].append(("port", target, None))
    return ports, cells, nets


# Geometry

class Floor:
    def __init__(self, plan, slice_size):
        geometry = plan["geometry"]
        self.row = geometry.get("row_height", 0.27)
        self.rows = geometry["rows"]
        self.halo = geometry.get("halo", 0.27)
        self.slice_width, self.slice_height = slice_size
        pitch = math.ceil((self.slice_width + geometry["channel"]) / 0.144 - 1e-9) * 0.144
        self.pitch = pitch
        self.width = math.ceil((3 * pitch + self.slice_width) / 0.054 - 1e-9) * 0.054
        self.bottom = math.ceil(self.slice_height / self.row - 1e-9) * self.row
        self.top = self.bottom + self.rows * self.row
        self.height = math.ceil((self.top + self.slice_height) / self.row - 1e-9) * self.row

    def slice_span(self, index):
        x = (index % 4) * self.pitch
        return x, x + self.slice_width

    def boundaries(self):
        return [self.slice_span(c)[1] + (self.pitch - self.slice_width) / 2 for c in range(3)]


def place_units(plan, floor, unit_area, fill):
    slot = 1.08
    count = int(math.floor(floor.width / slot))
    low, high = floor.bottom + floor.halo, floor.top - floor.halo
    link_area = max(unit_area.get(u["name"], 0.0) for u in plan["units"] if "slice" in u)
    band_rows = max(4, math.ceil(link_area / (fill * 0.8 * floor.slice_width) / floor.row))
    band = band_rows * floor.row
    chain_area = max([unit_area.get(u["name"], 0.0) for u in plan["units"] if u.get("bands") == ["chain"]] + [0.0])
    chain = math.ceil(chain_area / (fill * 0.9 * floor.slice_width) / floor.row) * floor.row
    bands = {"south": (low, low + band), "chain": (low + band, low + band + chain),
             "middle": (low + band + chain, high - band), "north": (high - band, high)}
    if chain == 0:
        del bands["chain"]
    taken = {}
    spans = {}
    room = plan.get("room", {})

    def anchor_of(unit):
        anchor = unit.get("anchor", "centre")
        if isinstance(anchor, (int, float)):
            return float(anchor)
        if anchor.startswith("after:"):
            return spans[anchor[6:]][1]
        if "slice" in unit:
            x0, x1 = floor.slice_span(unit["slice"])
            return (x0 + x1) / 2
        if anchor == "column":
            x0, x1 = floor.slice_span(unit["column"])
            return (x0 + x1) / 2
        return {"west": 0.0, "east": floor.width, "centre": floor.width / 2,
                "third": floor.width / 3, "two_thirds": 2 * floor.width / 3}[anchor]

    for unit in plan["units"]:
        name = unit["name"]
        if "span" in unit:
            spans[name] = tuple(unit["span"])
            continue
        # A unit in a channel between two slices of the north row takes no
        # slots of the spine.
        if "channel" in unit:
            west, east = unit["channel"]
            spans[name] = (floor.slice_span(west)[1] + floor.halo, floor.slice_span(east)[0] - floor.halo)
            continue
        if "slice" in unit:
            unit_bands = ["north" if unit["slice"] < 4 else "south"]
        else:
            unit_bands = [b for b in unit.get("bands", ["middle", "south", "north"]) if b in bands]
        need = unit_area.get(name, 0.0) * room.get(name, 1.0)
        start = min(max(int(math.floor(anchor_of(unit) / slot)), 0), count - 1)
        direction = unit.get("direction", "both")
        if direction == "east":
            order = range(start, count)
        elif direction == "west":
            order = range(start, -1, -1)
        else:
            order = [start]
            for step in range(1, count):
                order += [i for i in (start + step, start - step) if 0 <= i < count]
        mine = []
        for i in order:
            for band_name in unit_bands:
                if need <= 0:
                    break
                if (i, band_name) in taken:
                    continue
                taken[i, band_name] = name
                mine.append(i)
                low_y, high_y = bands[band_name]
                need -= (high_y - low_y) * slot * fill
            if need <= 0:
                break
        if need > 0:
            raise PlanError(f"{name} lacks {need:.1f} um2 of spine at a fill of {fill:.2f}")
        spans[name] = (min(mine) * slot, min(max(mine) + 1, count) * slot) if mine else (anchor_of(unit),) * 2
    return spans, bands


# Ports

def place_ports(plan, floor, tracks, ports):
    positions = {}
    centre = (floor.bottom + floor.top) / 2
    side_slots = []
    for layer, low, high in (("M4", floor.bottom + floor.halo, floor.top - floor.halo),
                             ("M6", 1.0, floor.height - 1.0)):
        side_slots += [(y, layer) for y in track_positions(tracks[layer], low, high)[::2]]
    shared = plan["geometry"].get("side_slots") == "shared"
    for group in plan["ports"]:
        names = sorted((p for p in ports if any(fnmatch.fnmatchcase(p, pattern) for pattern in group["ports"])),
                       key=lambda p: [int(t) if t.isdigit() else t for t in re.split(r"(\d+)", p)])
        if not names:
            raise PlanError(f"port group {group['name']} matches no port")
        edge = group["edge"]
        if edge in ("west", "east") and group.get("row") == "north":
            slots = [(y, "M6") for y in track_positions(tracks["M6"], floor.top + 1.0, floor.height - 1.0)[::2]]
            middle = (floor.top + floor.height) / 2
            ranked = sorted(slots, key=lambda s: abs(s[0] - middle))[:len(names)]
        elif edge in ("west", "east"):
            ranked = sorted(side_slots, key=lambda s: abs(s[0] - centre))[:len(names)]
        if edge in ("west", "east"):
            if len(ranked) < len(names):
                raise PlanError(f"{len(names)} ports but {len(ranked)} slots on the {edge} edge")
            x = 0.0 if edge == "west" else floor.width
            for name, (y, layer) in zip(names, sorted(ranked)):
                positions[name] = (edge, x, y, layer)
            if edge == "west" and not shared and group.get("row") != "north":
                side_slots = [s for s in side_slots if s not in ranked]
            continue
        x0, x1 = [floor.slice_span(s)[i] for s, i in zip(group["over"], (0, 1))]
        x0 += group.get("inset", 0.0)
        tracks_here = track_positions(tracks["M7"], x0, x1)
        start = group.get("from", "east")
        every = group.get("every", 2)
        if start == "east":
            slots = tracks_here[::-1][::every][::-1]
        else:
            slots = tracks_here[::every]
        if len(slots) < len(names):
            raise PlanError(f"{len(names)} ports but {len(slots)} slots for {group['name']}")
        if start == "centre":
            middle = (x0 + x1) / 2
            slots = sorted(sorted(slots, key=lambda t: abs(t - middle))[:len(names)])
        elif start == "east":
            slots = slots[-len(names):]
        else:
            slots = slots[:len(names)]
        y = floor.height if edge == "north" else 0.0
        for name, x in zip(names, slots):
            positions[name] = (edge, x, y, "M7")
    missing = [p for p in ports if p not in positions and p not in plan.get("unplaced_ports", [])]
    if missing:
        raise PlanError(f"ports with no group: {', '.join(missing[:5])}")
    return positions


# Units of cells

def assign_units(plan, cells, nets):
    unit_of = {}
    patterns = [(u["name"], u.get("cells", [])) for u in plan["units"]]
    matched = defaultdict(int)
    for name in cells:
        if cells[name] == "bin_slice":
            continue
        for unit, unit_patterns in patterns:
            if any(fnmatch.fnmatchcase(name, p) for p in unit_patterns):
                unit_of[name] = unit
                matched[unit] += 1
                break
        else:
            if not re.fullmatch(r"_\d+_", name) and not cells[name].startswith("TIE"):
                raise PlanError(f"cell {name} matches no unit of the plan")
    for unit, unit_patterns in patterns:
        if unit_patterns and not matched[unit]:
            raise PlanError(f"unit {unit} of the plan matches no instance")
    slice_link = {f"u_slice{u['slice']}": u["name"] for u in plan["units"] if "slice" in u}

    drives = defaultdict(list)
    reads = defaultdict(list)
    for net, ends in nets.items():
        for kind, name, output in ends:
            if kind == "cell" and output:
                drives[name].append(net)
            elif kind == "cell":
                reads[name].append(net)

    def owner(kind, name):
        if kind == "cell":
            return unit_of.get(name)
        if kind == "slice":
            return slice_link[name]
        return "port"

    free = [name for name in cells if name not in unit_of and cells[name] != "bin_slice"
            and not cells[name].startswith("TIE")]
    changed = True
    while changed:
        changed = False
        for name in free:
            if name in unit_of:
                continue
            loads = {owner(k, n) for net in drives[name] for k, n, o in nets[net] if not (k == "cell" and o)}
            if len(loads) == 1 and None not in loads and "port" not in loads:
                unit_of[name] = loads.pop()
                changed = True
    fenced = dict(unit_of)
    changed = True
    while changed:
        changed = False
        for name in free:
            if name in unit_of:
                continue
            votes = defaultdict(int)
            for net in drives[name] + reads[name]:
                for kind, other, _ in nets[net]:
                    unit = owner(kind, other)
                    if unit and unit != "port":
                        votes[unit] += 1
            if votes:
                unit_of[name] = max(sorted(votes), key=votes.get)
                changed = True
    # Buffers between a tie cell and a port stand at the port and carry no wire
    # along the spine.
    for name in free:
        if name in unit_of:
            continue
        tied = [net for net in reads[name] if any(k == "cell" and cells[n].startswith("TIE") for k, n, _ in nets[net])]
        if tied and all(k == "port" or n == name for net in drives[name] for k, n, _ in nets[net]):
            unit_of[name] = None
    lost = [name for name in free if name not in unit_of]
    if lost:
        raise PlanError(f"{len(lost)} cells reach no unit, for example {lost[0]}")
    return unit_of, fenced


def unit_areas(cells, fenced, sizes):
    areas = defaultdict(float)
    total = 0.0
    for name, master in cells.items():
        if master == "bin_slice":
            continue
        scan = re.sub(r"^DFFHQNx(\d)_", r"SDFHx\1_", master)
        if scan not in sizes:
            raise PlanError(f"no size for the cell {master}")
        total += sizes[scan]
        if name in fenced:
            areas[fenced[name]] += sizes[scan]
    return areas, total


# Nets

def interface_of(rules, ends, units):
    for rule in rules:
        name = rule["name"]
        if "slice_pins" in rule and any(k == "slice" and any(fnmatch.fnmatchcase(p, q) for q in rule["slice_pins"])
                                        for k, _, p in ends):
            return name
        if "ports" in rule and any(k == "port" and any(fnmatch.fnmatchcase(n, q) for q in rule["ports"])
                                   for k, n, _ in ends):
            return name
        if "cells" in rule and any(k == "cell" and any(fnmatch.fnmatchcase(n, q) for q in rule["cells"])
                                   for k, n, _ in ends):
            return name
        if "units" in rule and len(units) > 1 and all(any(fnmatch.fnmatchcase(u, q) for q in rule["units"])
                                                      for u in units):
            return name
    return "other"


def build_wires(plan, floor, nets, cells, unit_of, spans, port_at, slice_pins):
    skip = set(plan.get("skip_nets", []))
    routes = {r["interface"]: r["zone"] for r in plan.get("routes", [])}
    wires = []
    for net, ends in nets.items():
        if net in skip:
            continue
        if any(k == "cell" and (cells[n].startswith("TIE") or unit_of.get(n, "") is None) for k, n, _ in ends):
            continue
        points = []
        units = set()
        for kind, name, pin in ends:
            if kind == "cell":
                if unit_of[name] is None:
                    continue
                units.add(unit_of[name])
            elif kind == "slice":
                index = int(re.search(r"(\d+)$", name).group(1))
                x0, _ = floor.slice_span(index)
                points.append(("slice", x0 + slice_pins[pin][1], "north" if index < 4 else "south", slice_pins[pin][0]))
            else:
                if name not in port_at:
                    raise PlanError(f"net {net} reaches the port {name}, which has no place")
                edge, x, y, layer = port_at[name]
                points.append(("port", x, edge, layer, y))
        if len(units) + len(points) < 2:
            continue
        if not points and len(units) == 1:
            continue
        interface = interface_of(plan["interfaces"], ends, units)
        fixed = [p[1] for p in points]
        boxes = [spans[u] for u in units]
        low = min(fixed + [b[1] for b in boxes])
        high = max(fixed + [b[0] for b in boxes])
        zone = routes.get(interface, "spine")
        for point in points:
            if point[0] == "port" and point[2] in ("west", "east"):
                y = point[4]
                if y > floor.top:
                    zone = "north"
                elif y < floor.bottom:
                    zone = "south"
        wires.append({"net": net, "interface": interface, "low": low, "high": high, "zone": zone,
                      "units": units, "points": points})
    return wires


# Cuts

def own_wiring(plan, floor, spans, x, fill):
    own = plan.get("own", {})
    tracks = own.get("base", 0.0)
    for unit, value in own.get("units", {}).items():
        if unit not in spans:
            raise PlanError(f"own wiring of {unit}, which is no unit of the plan")
        if spans[unit][0] < x < spans[unit][1]:
            tracks += value
    # The units' cells per um of the spine's width go with the fill times the
    # height, and a unit's own nets across a cut go with its cells per um.
    return tracks * fill * floor.rows / own.get("reference", fill * floor.rows)


def vertical_cuts(plan, floor, tracks, wires, spans, fill, detours):
    limit = plan["geometry"].get("limit", 0.70)
    clock = plan.get("clock", {})
    spine = (floor.bottom, floor.top)
    rows = {"north": (floor.top, floor.height), "south": (0.0, floor.bottom)}
    cuts = [("west edge", 0.0)]
    cuts += [(f"columns {c} and {c + 1}" + (" (centre)" if c == 1 else ""), x)
             for c, x in enumerate(floor.boundaries())]
    cuts.append(("east edge", floor.width))
    table = []
    for label, x in cuts:
        at_edge = x in (0.0, floor.width)
        crossing = defaultdict(lambda: defaultdict(int))
        for wire in wires:
            if at_edge:
                hit = any(p[0] == "port" and abs(p[1] - x) < 1e-6 for p in wire["points"])
            else:
                hit = wire["low"] < x < wire["high"]
            if hit:
                crossing[wire["zone"]][wire["interface"]] += 1
        capacity = {}
        for layer in ("M2", "M4", "M6"):
            count = len(track_positions(tracks[layer], *spine))
            if layer == "M2":
                count -= floor.rows + 1
            capacity["spine", layer] = count
        for zone, span in rows.items():
            capacity[zone, "M6"] = len(track_positions(tracks["M6"], *span))
        demand = {}
        detail = {}
        if at_edge:
            for wire in wires:
                for point in wire["points"]:
                    if point[0] == "port" and abs(point[1] - x) < 1e-6:
                        zone = "spine" if spine[0] <= point[4] <= spine[1] else ("north" if point[4] > spine[1] else "south")
                        demand[zone, point[3]] = demand.get((zone, point[3]), 0) + 1
            for key in capacity:
                demand.setdefault(key, 0)
            detail = {zone: dict(crossing[zone]) for zone in crossing}
        else:
            fixed = {("spine", "M6"): clock.get("m6_tracks", 0)}
            own = own_wiring(plan, floor, spans, x, fill)
            wanted = sum(crossing["spine"].values()) + own
            room = limit * sum(capacity["spine", layer] for layer in ("M2", "M4", "M6"))
            # What the spine cannot hold at the limit goes over both slice rows
            # on M6, as the router does, and climbs through the edges on M7.
            detour = max(0.0, wanted + fixed["spine", "M6"] - room)
            share = (wanted - detour + fixed["spine", "M6"]) / sum(capacity["spine", layer] for layer in ("M2", "M4", "M6"))
            for layer in ("M2", "M4", "M6"):
                demand["spine", layer] = capacity["spine", layer] * share
            for zone in rows:
                demand[zone, "M6"] = sum(crossing[zone].values()) + detour / 2
            detail = {zone: dict(crossing[zone]) for zone in crossing}
            detail["spine"] = dict(detail.get("spine", {}), **{"own wiring": round(own)})
            if detour:
                detail["over the rows"] = {"detours": round(detour)}
            detours.append((x, detour))
        for key in sorted(capacity, key=lambda k: (["spine", "north", "south"].index(k[0]), k[1])):
            table.append((label, key[0], key[1], demand.get(key, 0), capacity[key]))
        yield label, table[-len(capacity):], detail


def edge_segments(plan, floor, spans):
    segments = [(f"column {c}", floor.slice_span(c)) for c in range(4)]
    for name in plan["cuts"]["edge_units"]:
        if name not in spans:
            raise PlanError(f"edge cut under {name}, which is no unit of the plan")
        x0, x1 = spans[name]
        width = plan.get("drop_spread", {}).get(name, 0.0)
        if width > x1 - x0:
            x0, x1 = (x0 + x1 - width) / 2, (x0 + x1 + width) / 2
        segments.append((f"under {name}", (x0, x1)))
    return segments


def horizontal_cuts(plan, floor, tracks, wires, spans, bands, slice_supply, fill, detours):
    local = plan.get("local", {})
    link_units = {u["name"]: ("north" if u["slice"] < 4 else "south") for u in plan["units"] if "slice" in u}
    channel_units = {u["name"] for u in plan["units"] if "channel" in u}
    strap_pitch = plan["geometry"].get("strap_pitch", 5.4) / 2
    strap_block = plan["geometry"].get("strap_width", 0.216) + 2 * 0.04 + 0.024
    for edge in ("north", "south"):
        hops = []
        pins = []
        drops = []
        for wire in wires:
            for point in wire["points"]:
                if point[0] == "slice" and point[2] == edge:
                    pins.append((point[1], point[3], wire["interface"]))
                if point[0] == "port" and point[2] == edge:
                    drops.append((point[1], wire["interface"]))
            if wire["zone"] == edge:
                for unit in sorted(wire["units"] - channel_units):
                    drops.append((None, wire["interface"], unit, wire["net"]))
                for point in wire["points"]:
                    if point[0] == "slice":
                        drops.append((point[1], wire["interface"]))
                continue
            inside = [u for u in wire["units"] if link_units.get(u) == edge]
            inside += [p for p in wire["points"] if p[0] == "port" and p[2] == edge]
            outside = len(wire["units"]) - sum(1 for u in wire["units"] if link_units.get(u) == edge)
            outside += sum(1 for p in wire["points"] if p[0] != "slice" and p[2] != edge)
            if inside and outside:
                target = (wire["low"] + wire["high"]) / 2
                for end in inside:
                    if isinstance(end, str):
                        x0, x1 = spans[end]
                        hops.append((min(max(target, x0), x1), wire["interface"]))
                    else:
                        hops.append((end[1], wire["interface"]))
        spread = defaultdict(list)
        for drop in drops:
            if drop[0] is None:
                spread[drop[1], drop[2]].append(drop)
        placed = [d for d in drops if d[0] is not None]
        for (interface, unit), group in spread.items():
            x0, x1 = spans[unit]
            width = plan.get("drop_spread", {}).get(unit)
            if width and width > x1 - x0:
                middle = (x0 + x1) / 2
                x0, x1 = middle - width / 2, middle + width / 2
            for i, _ in enumerate(group):
                placed.append((x0 + (i + 0.5) * (x1 - x0) / len(group), interface))
        for label, (x0, x1) in edge_segments(plan, floor, spans):
            rows = []
            band_low, band_high = bands[edge]
            for layer in ("M3", "M5"):
                capacity = len(track_positions(tracks[layer], x0, x1))
                if layer == "M5":
                    capacity -= round((x1 - x0) / strap_pitch * strap_block / 0.048)
                own = local.get(layer, 0.0) * fill * capacity
                pin_count = sum(1 for x, l, _ in pins if x0 <= x < x1 and l == layer)
                hop_count = sum(1 for x, _ in hops if x0 <= x < x1) / 2
                rows.append((label, edge, layer, own + pin_count + hop_count, capacity,
                             {"pins": pin_count, "hops": round(hop_count), "own wiring": round(own)}))
            m7 = track_positions(tracks["M7"], x0, x1)
            pads = []
            for s in (range(4) if edge == "north" else range(4, 8)):
                sx, _ = floor.slice_span(s)
                pads += [(sx + a, sx + b) for a, b in slice_supply]
            blocked = 0
            for t in m7:
                if any(a - 0.056 < t < b + 0.056 for a, b in pads if a - 1 < t < b + 1):
                    blocked += 1
            by_interface = defaultdict(int)
            for x, interface in placed:
                if x0 <= x < x1:
                    by_interface[interface] += 1
            # Half of a cut's detours run over each row, within a column's width
            # centred on the cut, and each climbs down and back once in every
            # detour length along it.
            climbs = 0.0
            length = plan["geometry"].get("detour_length", floor.pitch)
            for x, detour in detours:
                window = (x - floor.pitch / 2, x + floor.pitch / 2)
                overlap = max(0.0, min(x1, window[1]) - max(x0, window[0]))
                climbs += detour * overlap / length
            if climbs:
                by_interface["detours"] = round(climbs)
            rows.append((label, edge, "M7", sum(by_interface.values()), len(m7) - blocked, dict(by_interface)))
            yield rows


# Table

def percent(demand, capacity):
    return 100.0 * demand / capacity if capacity else (0.0 if demand == 0 else float("inf"))


def rst_table(header, rows):
    widths = [max(len(str(r[i])) for r in [header] + rows) for i in range(len(header))]
    rule = " ".join("=" * w for w in widths)
    lines = [rule, " ".join(str(h).ljust(w) for h, w in zip(header, widths)), rule]
    lines += [" ".join(str(c).ljust(w) for c, w in zip(row, widths)) for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def evaluate(plan, args, kit, netlist, slice_view):
    tracks, sizes = kit
    ports, cells, nets = netlist
    slice_width, slice_height, slice_pins, slice_supply = slice_view
    floor = Floor(plan, (slice_width, slice_height))
    unit_of, fenced = assign_units(plan, cells, nets)
    areas, total = unit_areas(cells, fenced, sizes)
    spine_area = (floor.top - floor.bottom - 2 * floor.halo) * floor.width
    fill = plan["geometry"].get("fill") or max(0.4, 1.08 * total * plan["geometry"].get("area_factor", 1.0) / spine_area)
    spans, bands = place_units(plan, floor, areas, fill)
    port_at = place_ports(plan, floor, tracks, ports)
    wires = build_wires(plan, floor, nets, cells, unit_of, spans, port_at, slice_pins)
    detours = []
    vertical = list(vertical_cuts(plan, floor, tracks, wires, spans, fill, detours))
    horizontal = list(horizontal_cuts(plan, floor, tracks, wires, spans, bands, slice_supply, fill, detours))
    worst = 0.0
    for _, rows, _ in vertical:
        worst = max([worst] + [percent(r[3], r[4]) for r in rows if r[0] not in ("west edge", "east edge")])
    for rows in horizontal:
        worst = max([worst] + [percent(r[3], r[4]) for r in rows])
    return {"floor": floor, "fill": fill, "total": total, "spans": spans, "vertical": vertical,
            "horizontal": horizontal, "worst": worst, "wires": wires}


def write_case(result, title, out, limit):
    floor = result["floor"]
    out.append(title)
    out.append("~" * len(title))
    out.append("")
    out.append(f"Spine of {floor.rows} rows ({floor.top - floor.bottom:.2f} um), outline "
               f"{floor.width:.2f} x {floor.height:.2f} um, units filled to {result['fill']:.2f}, "
               f"{result['total']:.0f} um2 of cells with scan flops.")
    out.append("")
    rows = []
    for label, cut_rows, detail in result["vertical"]:
        for cut, zone, layer, demand, capacity in cut_rows:
            where = "spine" if zone == "spine" else f"over the {zone} row"
            mark = flag(demand, capacity, limit)
            rows.append((cut, f"{layer} {where}", round(demand), capacity, f"{percent(demand, capacity):.0f}{mark}"))
    out.append(rst_table(("vertical cut", "layer", "demand", "tracks", "%"), rows))
    out.append("")
    rows = []
    for label, cut_rows, detail in result["vertical"]:
        for zone, counts in detail.items():
            for interface, count in sorted(counts.items(), key=lambda i: -i[1]):
                if count:
                    rows.append((label, zone, interface, count))
    out.append(rst_table(("vertical cut", "zone", "interface", "wires"), rows))
    out.append("")
    rows = []
    for cut_rows in result["horizontal"]:
        for label, edge, layer, demand, capacity, parts in cut_rows:
            mark = flag(demand, capacity, limit)
            text = ", ".join(f"{k} {v}" for k, v in sorted(parts.items(), key=lambda i: -i[1]) if v)
            rows.append((f"{edge} edge, {label}", layer, round(demand), capacity,
                         f"{percent(demand, capacity):.0f}{mark}", text or "none"))
    out.append(rst_table(("horizontal cut", "layer", "demand", "tracks", "%", "what it holds"), rows))
    out.append("")


def flag(demand, capacity, limit):
    value = percent(demand, capacity)
    return " !!" if value > 100 else (" !" if value > 100 * limit else "")


def main():
    parser = argparse.ArgumentParser(description="Table of cuts of the spine")
    parser.add_argument("--case", nargs=3, action="append", metavar=("TITLE", "NETLIST", "PLAN"), required=True)
    parser.add_argument("--size", action="store_true", help="set the last case's rows to the fewest that keep every cut at the limit")
    parser.add_argument("--rows", default="60:160")
    parser.add_argument("--at", type=int, action="append", metavar="ROWS",
                        help="write the last case once for each of these rows")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    if args.size and args.at:
        parser.error("--size and --at both set the last case's rows")

    try:
        platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
    except KeyError:
        sys.exit("spine_cuts: FLOW_HOME is not set, so the kit cannot be found")
    try:
        kit = read_kit(platform)
        out = [".. Generated by scripts/spine_cuts.py (make doc/spine_cuts.inc); edit the plans, not this file.", ""]
        for number, (title, netlist_path, plan_path) in enumerate(args.case):
            with open(plan_path, "rb") as file:
                plan = tomllib.load(file)
            slice_view = read_slice(plan["files"]["slice_lef"])
            netlist = read_netlist(netlist_path, slice_view[2])
            limit = plan["geometry"].get("limit", 0.70)
            if args.size and number == len(args.case) - 1:
                low, high = map(int, args.rows.split(":"))
                for rows in range(low + low % 2, high + 1, 2):
                    plan["geometry"]["rows"] = rows
                    result = evaluate(plan, args, kit, netlist, slice_view)
                    print(f"spine_cuts: {rows} rows, worst cut {result['worst']:.1f}%")
                    if result["worst"] <= 100 * limit:
                        break
                else:
                    raise PlanError(f"no spine of {low} to {high} rows keeps every cut at {limit:.0%}")
            elif args.at and number == len(args.case) - 1:
                for rows in args.at:
                    if rows < 2:
                        raise PlanError(f"a spine of {rows} rows")
                    plan["geometry"]["rows"] = rows
                    result = evaluate(plan, args, kit, netlist, slice_view)
                    print(f"spine_cuts: {title}, {rows} rows: worst cut {result['worst']:.1f}%")
                    write_case(result, f"{title}, {rows} rows", out, limit)
                continue
            else:
                result = evaluate(plan, args, kit, netlist, slice_view)
                print(f"spine_cuts: {title}: worst cut {result['worst']:.1f}%")
            write_case(result, title, out, limit)
    except (PlanError, OSError, KeyError, tomllib.TOMLDecodeError) as error:
        sys.exit(f"spine_cuts: {error}")
    with open(args.output, "w") as file:
        file.write("\n".join(out))


if __name__ == "__main__":
    main()
