#!/usr/bin/env python3
"""Holds a placed DEF and the flow's settings to the floorplan and scan targets."""

import argparse
import math
import os
import re
import sys
from collections import defaultdict

# Targets of the specification (Floorplan and Test)
# The utilization target holds for the routed block. Clock trees and repair add about two points after placement
# (54.9% placed and 56.7% routed at the second whole sign-off), so the placed block stands up to three points under it.
UTILIZATION_PCT = 56.0
UTILIZATION_PLACED_ROOM_PCT = 3.0
UTILIZATION_PLACED_OVER_PCT = 0.5
HALO_UM = 40.0
MIN_CHANNEL_UM = 80.0
SCAN_CHAINS = 8
TOP_SIGNAL_LAYER = "Metal5"
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
PIN_LAYERS = {"Metal2", "Metal3"}
GRID_LAYERS = {"Metal5", "TopMetal1"}
CHIP_LAYER = "TopMetal2"
MACRO_ORIENTS = {"N", "FS"}
SOUTH_ORDER = (
    ["txd_a[0]", "txd_a[1]", "tx_ctl_a", "txc_a", "txd_a[2]", "txd_a[3]",
     "rxd_a[0]", "rxd_a[1]", "rx_ctl_a", "rxc_a", "rxd_a[2]", "rxd_a[3]",
     "clk_tx", "rst_tx_n"]
    + ["txd_b[0]", "txd_b[1]", "tx_ctl_b", "txc_b", "txd_b[2]", "txd_b[3]",
       "rxd_b[0]", "rxd_b[1]", "rx_ctl_b", "rxc_b", "rxd_b[2]", "rxd_b[3]"]
    + ["rst_rxa_n", "rst_rxb_n"])
SOUTH_TEST = re.compile(r"^(scan_en|test_mode|scan_in\[\d+\]|scan_out\[\d+\])$")
NORTH = re.compile(r"^(s_axis_tx_\w+|m_axis_rx_\w+|s_axil_\w+|irq|clk_core|scan_clk|clk_bus|rst_core_n|rst_bus_n)(\[\d+\])?$")
NORTH_COLUMN = {"rx", "tx_express", "tx_preempt"}
SOUTH_MACROS = {"gate_list", "stream_table"}
FILL = re.compile(r"^sg13g2_(fill|decap)_")


class CheckError(Exception):
    pass


def read_settings(path):
    """Reads the plain 'set name value' lines of the flow's settings."""
    text = open(path).read()
    settings = {}
    position = 0
    pattern = re.compile(r"^set (\w+) ", re.M)
    while True:
        match = pattern.search(text, position)
        if not match:
            break
        start = match.end()
        if text[start] == "{":
            depth = 0
            for index in range(start, len(text)):
                if text[index] == "{":
                    depth += 1
                elif text[index] == "}":
                    depth -= 1
                    if depth == 0:
                        break
            settings[match.group(1)] = text[start + 1:index]
            position = index + 1
        else:
            end = text.index("\n", start)
            settings[match.group(1)] = text[start:end].strip()
            position = end
    return settings


def tcl_list(text):
    """Splits a Tcl list of words and braced groups."""
    items = []
    index = 0
    while index < len(text):
        if text[index].isspace():
            index += 1
        elif text[index] == "{":
            depth = 0
            for end in range(index, len(text)):
                if text[end] == "{":
                    depth += 1
                elif text[end] == "}":
                    depth -= 1
                    if depth == 0:
                        break
            items.append(text[index + 1:end])
            index = end + 1
        else:
            end = index
            while end < len(text) and not text[end].isspace():
                end += 1
            items.append(text[index:end])
            index = end
    return items


def read_lef(paths):
    """Sizes of macros and cells, and the direction of their pins."""
    sizes = {}
    directions = {}
    for path in paths:
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                directions[macro] = {}
            elif macro and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and words[0] == "DIRECTION":
                directions[macro][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return sizes, directions


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        raise CheckError("DEF lacks UNITS or DIEAREA")
    scale = float(units.group(1))
    design = {"die": [int(value) / scale for value in die.groups()]}

    def section(name):
        match = re.search(r"^%s \d+ ;\n(.*?)^END %s" % (name, name), text, re.M | re.S)
        if not match:
            raise CheckError("DEF lacks the %s section" % name)
        return [item.strip() for item in match.group(1).split(";") if item.strip()]

    components = {}
    for item in section("COMPONENTS"):
        match = re.match(r"- (\S+) (\S+)(.*)", item, re.S)
        if not match:
            raise CheckError("unparsed component: %s" % item[:80])
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", match.group(3))
        components[unescape(match.group(1))] = {
            "master": match.group(2),
            "placed": bool(place),
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
            "orient": place.group(4) if place else None,
        }
    design["components"] = components

    pins = {}
    for item in section("PINS"):
        match = re.match(r"- (\S+) \+ NET (\S+)", item)
        direction = re.search(r"\+ DIRECTION (\w+)", item)
        if not match:
            raise CheckError("unparsed pin: %s" % item[:80])
        layers = re.findall(r"\+ LAYER (\w+)", item)
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", item)
        pins[unescape(match.group(1))] = {
            "net": unescape(match.group(2)),
            "layers": layers,
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
            "special": "+ SPECIAL" in item,
            "direction": direction.group(1) if direction else None,
        }
    design["pins"] = pins

    nets = {}
    for item in section("NETS"):
        match = re.match(r"- (\S+)(.*)", item, re.S)
        if not match:
            raise CheckError("unparsed net: %s" % item[:80])
        body = match.group(2)
        head = re.split(r"\s\+ ", body, maxsplit=1)[0]
        connections = [(unescape(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head)]
        nets[unescape(match.group(1))] = {
            "connections": connections,
            "layers": set(re.findall(r"(?:ROUTED|NEW) (\w+)", body)),
        }
    design["nets"] = nets

    special_layers = set()
    for item in section("SPECIALNETS"):
        special_layers |= set(re.findall(r"(?:ROUTED|NEW|\+ RECT|\+ POLYGON) (\w+)", item))
    design["special_layers"] = special_layers
    return design


class Checker:
    def __init__(self, settings, design, sizes, directions):
        self.settings = settings
        self.design = design
        self.sizes = sizes
        self.directions = directions
        self.failures = []
        self.notes = []

    def fail(self, message):
        self.failures.append(message)

    def note(self, message):
        self.notes.append(message)

    def setting(self, name):
        if name not in self.settings:
            raise CheckError("settings lack %s" % name)
        return self.settings[name]

    def number(self, name):
        return float(self.setting(name))

    def box(self, name):
        component = self.design["components"][name]
        width, height = self.sizes[component["master"]]
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (component["x"], component["y"], component["x"] + width, component["y"] + height)

    def core(self):
        margin_x = self.number("core_margin_x")
        margin_y = self.number("core_margin_y")
        x0, y0, x1, y1 = self.design["die"]
        return (x0 + margin_x, y0 + margin_y, x1 - margin_x, y1 - margin_y)

    # Settings of the flow
    def check_settings(self):
        if abs(self.number("utilization") * 100 - UTILIZATION_PCT) > 1e-6:
            self.fail("utilization setting is %s, not %.2f" % (self.setting("utilization"), UTILIZATION_PCT / 100))
        if self.number("macro_halo") < HALO_UM:
            self.fail("macro halo setting %.1f um is under %.1f um" % (self.number("macro_halo"), HALO_UM))
        if self.number("pin_channel") < MIN_CHANNEL_UM:
            self.fail("pin channel setting %.1f um is under %.1f um" % (self.number("pin_channel"), MIN_CHANNEL_UM))
        if int(self.number("scan_chains")) != SCAN_CHAINS:
            self.fail("scan chain setting is %s, not %d" % (self.setting("scan_chains"), SCAN_CHAINS))
        layers = tcl_list(self.setting("signal_layers"))
        if len(layers) != 2 or any(layer not in SIGNAL_LAYERS for layer in layers):
            self.fail("signal layers %s lie outside %s to %s" % (layers, SIGNAL_LAYERS[0], TOP_SIGNAL_LAYER))
        elif layers[1] != TOP_SIGNAL_LAYER:
            self.fail("signal layers end at %s, not %s" % (layers[1], TOP_SIGNAL_LAYER))
        if self.setting("pin_layer") not in PIN_LAYERS:
            self.fail("pin layer %s is not one of %s" % (self.setting("pin_layer"), sorted(PIN_LAYERS)))

    # Utilization and keep-outs
    def check_area(self):
        x0, y0, x1, y1 = self.core()
        core_area = (x1 - x0) * (y1 - y0)
        cells = 0.0
        macros = 0.0
        for name, component in self.design["components"].items():
            master = component["master"]
            if master not in self.sizes:
                raise CheckError("no LEF size for %s" % master)
            if not component["placed"]:
                self.fail("%s is not placed" % name)
                continue
            width, height = self.sizes[master]
            if master.startswith("RM_IHPSG13_"):
                macros += width * height
            elif not FILL.match(master):
                cells += width * height
        utilization = 100.0 * (cells + macros) / core_area
        self.note("utilization %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)"
                  % (utilization, cells, macros, core_area))
        if utilization < UTILIZATION_PCT - UTILIZATION_PLACED_ROOM_PCT:
            self.fail("utilization %.1f%% is too far under the %.0f%% target: the core is too large"
                      % (utilization, UTILIZATION_PCT))
        if utilization > UTILIZATION_PCT + UTILIZATION_PLACED_OVER_PCT:
            self.fail("utilization %.1f%% leaves no room for the clock tree and repair under the %.0f%% target"
                      % (utilization, UTILIZATION_PCT))

    def macro_roles(self):
        roles = {}
        for entry in tcl_list(self.setting("macro_roles")):
            role, pattern, master = entry.split()
            regex = re.compile("^" + re.escape(pattern).replace(r"\*", ".*") + "$")
            found = [name for name, component in self.design["components"].items()
                     if component["master"] == master and regex.match(name)]
            if len(found) != 1:
                self.fail("macro role %s matches %d instances" % (role, len(found)))
            else:
                roles[role] = found[0]
        macros = [name for name, component in self.design["components"].items()
                  if component["master"].startswith("RM_IHPSG13_")]
        for name in macros:
            if name not in roles.values():
                self.fail("macro %s has no role in the floorplan" % name)
        return roles

    def check_macros(self):
        roles = self.macro_roles()
        cx0, cy0, cx1, cy1 = self.core()
        tolerance = 0.5
        for role, name in roles.items():
            component = self.design["components"][name]
            x0, y0, x1, y1 = self.box(name)
            kind = role.rsplit("_", 1)[0] if role != "stream_table" else role
            expected = "N" if kind in NORTH_COLUMN else "FS"
            if component["orient"] not in MACRO_ORIENTS:
                self.fail("%s is turned (%s); only R0 and MX are allowed" % (name, component["orient"]))
            elif component["orient"] != expected:
                self.fail("%s is %s; its pins must face %s" % (name, component["orient"],
                                                                "south" if expected == "N" else "north"))
            if x0 < cx0 - tolerance or y0 < cy0 - tolerance or x1 > cx1 + tolerance or y1 > cy1 + tolerance:
                self.fail("%s lies outside the core" % name)
            port = role[-1] if role != "stream_table" else None
            if port == "a" and abs(x0 - cx0) > tolerance:
                self.fail("%s is not flush with the west core edge" % name)
            if port == "b" and abs(x1 - cx1) > tolerance:
                self.fail("%s is not flush with the east core edge" % name)
            if kind in SOUTH_MACROS and abs(y0 - cy0) > tolerance:
                self.fail("%s is not on the south core edge" % name)
            if kind == "rx" and abs(y1 - cy1) > tolerance:
                self.fail("%s is not flush with the north core edge" % name)
        for port in "ab":
            column = [roles.get("%s_%s" % (kind, port)) for kind in ("rx", "tx_express", "tx_preempt")]
            if None in column:
                continue
            boxes = [self.box(name) for name in column]
            for upper, lower, names in zip(boxes, boxes[1:], zip(column, column[1:])):
                if not upper[1] > lower[3]:
                    self.fail("%s does not stand above %s" % names)
                elif upper[1] - lower[3] < MIN_CHANNEL_UM:
                    self.fail("pin channel under %s is %.1f um" % (names[0], upper[1] - lower[3]))
        south = [roles.get(role) for role in ("gate_list_a", "stream_table", "gate_list_b")]
        if None not in south:
            boxes = [self.box(name) for name in south]
            for west, east, names in zip(boxes, boxes[1:], zip(south, south[1:])):
                if east[0] - west[2] < MIN_CHANNEL_UM:
                    self.fail("channel between %s and %s is %.1f um" % (names[0], names[1], east[0] - west[2]))
        return roles

    def check_keepouts(self, roles):
        halos = []
        for name in roles.values():
            x0, y0, x1, y1 = self.box(name)
            halos.append((name, x0 - HALO_UM + 0.01, y0 - HALO_UM + 0.01, x1 + HALO_UM - 0.01, y1 + HALO_UM - 0.01))
        intruders = defaultdict(int)
        for name, component in self.design["components"].items():
            master = component["master"]
            if master.startswith("RM_IHPSG13_") or not component["placed"]:
                continue
            width, height = self.sizes[master]
            x0, y0 = component["x"], component["y"]
            for macro, hx0, hy0, hx1, hy1 in halos:
                if x0 < hx1 and x0 + width > hx0 and y0 < hy1 and y0 + height > hy0:
                    intruders[macro] += 1
        for macro, count in sorted(intruders.items()):
            self.fail("%d cells stand within %.0f um of %s" % (count, HALO_UM, macro))

    # Pins and layers
    def check_pins(self):
        x0, y0, x1, y1 = self.design["die"]
        south = []
        for name, pin in self.design["pins"].items():
            if pin["special"]:
                continue
            if pin["x"] is None:
                self.fail("pin %s is not placed" % name)
                continue
            for layer in pin["layers"]:
                if layer not in PIN_LAYERS:
                    self.fail("pin %s is on %s" % (name, layer))
            on_north = abs(pin["y"] - y1) < 1.0
            on_south = abs(pin["y"] - y0) < 1.0
            if NORTH.match(name):
                if not on_north:
                    self.fail("pin %s is not on the north edge" % name)
            elif name in SOUTH_ORDER or SOUTH_TEST.match(name):
                if not on_south:
                    self.fail("pin %s is not on the south edge" % name)
                else:
                    south.append((pin["x"], name))
            else:
                self.fail("pin %s belongs to no edge of the plan" % name)
        order = [name for x, name in sorted(south)]
        functional = [name for name in order if name in SOUTH_ORDER]
        if functional != SOUTH_ORDER:
            self.fail("south pins are not in pad order: %s" % " ".join(functional))
        if order and order[:len(SOUTH_ORDER)] != SOUTH_ORDER:
            self.fail("test pins stand among the functional south pins")
        for layer in self.design["special_layers"]:
            if layer == CHIP_LAYER:
                self.fail("the power grid uses %s, which belongs to the chip" % CHIP_LAYER)
        missing = GRID_LAYERS - self.design["special_layers"]
        if missing:
            self.fail("the power grid has nothing on %s" % " ".join(sorted(missing)))
        for name, net in self.design["nets"].items():
            above = [layer for layer in net["layers"] if layer not in SIGNAL_LAYERS and not layer.startswith("Via")]
            if above:
                self.fail("net %s is routed on %s" % (name, " ".join(sorted(above))))

    # Scan chains
    def pin_direction(self, inst, pin):
        return self.directions.get(self.design["components"][inst]["master"], {}).get(pin)

    def connectivity(self):
        net_of = {}
        driver = {}
        for net_name, net in self.design["nets"].items():
            for inst, pin in net["connections"]:
                if inst == "PIN":
                    if self.design["pins"].get(pin, {}).get("direction") == "INPUT":
                        driver[net_name] = ("PIN", pin)
                    continue
                net_of[(inst, pin)] = net_name
                if self.pin_direction(inst, pin) == "OUTPUT":
                    driver[net_name] = (inst, pin)
        return net_of, driver

    def clock_root(self, inst, net_of, driver):
        components = self.design["components"]
        net_name = net_of.get((inst, "CLK"))
        inverted = False
        for _ in range(64):
            if net_name not in driver:
                break
            source, pin = driver[net_name]
            if source == "PIN":
                return pin, inverted
            master = components[source]["master"]
            if re.match(r"^sg13g2_(inv|buf|dlygate)", master):
                inverted ^= master.startswith("sg13g2_inv")
                net_name = net_of.get((source, "A"))
            elif re.match(r"^sg13g2_mux2_", master):
                net_name = net_of.get((source, "A0"))
            elif re.match(r"^sg13g2_slgcp_", master):
                net_name = net_of.get((source, "CLK"))
            else:
                break
        return net_name, inverted

    def scan_successors(self, net_name, net_of):
        """Scan inputs, lockup latches and scan outputs reached from a net through buffers and inverters."""
        components = self.design["components"]
        found = []
        pending = [net_name]
        visited = set()
        while pending:
            current = pending.pop()
            if current is None or current in visited or current not in self.design["nets"]:
                continue
            visited.add(current)
            for inst, pin in self.design["nets"][current]["connections"]:
                if inst == "PIN":
                    if pin.startswith("scan_out"):
                        found.append(("out", pin))
                    continue
                master = components[inst]["master"]
                if pin == "SCD":
                    found.append(("flop", inst))
                elif pin == "D" and master == self.setting("lockup_latch"):
                    found.append(("latch", inst))
                elif pin == "A" and re.match(r"^sg13g2_(buf|dlygate)", master):
                    pending.append(net_of.get((inst, "X")))
                elif pin == "A" and re.match(r"^sg13g2_inv_", master):
                    pending.append(net_of.get((inst, "Y")))
        return found

    def check_chains(self):
        components = self.design["components"]
        flops = {name for name, component in components.items() if re.match(r"^sg13g2_s?df", component["master"])}
        plain = sorted(name for name in flops if not components[name]["master"].startswith("sg13g2_sdf"))
        if plain:
            self.fail("%d flops have no scan, such as %s" % (len(plain), plain[0]))
        net_of, driver = self.connectivity()
        seen = set()
        for chain in range(SCAN_CHAINS):
            port = "scan_in[%d]" % chain
            if port not in self.design["pins"]:
                self.fail("port %s is missing" % port)
                continue
            net_name = self.design["pins"][port]["net"]
            previous = None
            latched = False
            length = 0
            last = None
            while True:
                successors = self.scan_successors(net_name, net_of)
                if len(successors) != 1:
                    self.fail("chain %d branches or breaks after %s (%d successors)" % (chain, last, len(successors)))
                    break
                kind, name = successors[0]
                if kind == "out":
                    if name != "scan_out[%d]" % chain:
                        self.fail("chain %d ends at %s" % (chain, name))
                    break
                if kind == "latch":
                    latched = True
                    net_name = net_of.get((name, "Q"))
                    continue
                if name in seen:
                    self.fail("flop %s stands twice in the chains" % name)
                    break
                seen.add(name)
                root, inverted = self.clock_root(name, net_of, driver)
                if previous is not None:
                    if root != previous[0] and not latched:
                        self.fail("chain %d changes from %s to %s without a lockup latch, at %s"
                                  % (chain, previous[0], root, name))
                    if root == previous[0] and not previous[1] and inverted and not latched:
                        self.fail("chain %d goes from a rising to a falling flop at %s" % (chain, name))
                previous = (root, inverted)
                latched = False
                length += 1
                last = name
                net_name = net_of.get((name, "Q"))
            self.note("chain %d: %d flops" % (chain, length))
            if last is not None and self.first_stage(last, net_of, driver):
                self.fail("chain %d ends on the synchronizer stage %s" % (chain, last))
        missing = flops - seen
        if missing:
            self.fail("%d flops are on no chain, such as %s" % (len(missing), sorted(missing)[0]))

    def first_stage(self, flop, net_of, driver):
        if re.search(self.setting("synchronizer_first_stage"), flop):
            return True
        source = driver.get(net_of.get((flop, "D")))
        if not source or source[0] == "PIN":
            return False
        master = self.design["components"][source[0]]["master"]
        if master.startswith("sg13g2_tie"):
            return True
        return (master.startswith("sg13g2_sdf")
                and self.clock_root(source[0], net_of, driver)[0] != self.clock_root(flop, net_of, driver)[0])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--skip-chains", action="store_true", help="for a DEF from before the scan stitch")
    args = parser.parse_args()

    try:
        settings = read_settings(args.settings)
        kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
        lefs = [os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef")]
        for master in tcl_list(settings["sram_masters"]):
            lefs.append(os.path.join(kit, "sg13g2_sram", "lef", master + ".lef"))
        sizes, directions = read_lef(lefs)
        design = read_def(args.def_file)
        checker = Checker(settings, design, sizes, directions)
        checker.check_settings()
        checker.check_area()
        roles = checker.check_macros()
        checker.check_keepouts(roles)
        checker.check_pins()
        if not args.skip_chains:
            checker.check_chains()
    except (CheckError, KeyError, OSError, ValueError) as error:
        print("FAIL: the check could not run: %s" % error)
        return 1

    for note in checker.notes:
        print("     " + note)
    for failure in checker.failures:
        print("FAIL " + failure)
    print("floorplan check: %s (%d failures)" % ("PASS" if not checker.failures else "FAIL", len(checker.failures)))
    return 1 if checker.failures else 0


if __name__ == "__main__":
    sys.exit(main())
