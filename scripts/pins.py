#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys
import textwrap
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
DEFAULT_IODB = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json"
DEFAULT_PORTS = ROOT / "rtl" / "top" / "card_top.sv"
DEFAULT_LPF = ROOT / "constraints" / "card.lpf"
DEFAULT_RST = ROOT / "doc" / "pins.rst"
PACKAGE = "CABGA381"

VOLTAGE = {"LVCMOS33": 3.3, "LVCMOS25": 2.5, "LVCMOS18": 1.8, "LVCMOS15": 1.5, "LVCMOS12": 1.2}
SIDES = {"left": (7, 6), "right": (2, 3), "top": (0, 1), "bottom": (8,)}

# banks and I/O standard of each signal group
GROUPS = {
    "access": {"banks": (6, 7), "standard": "LVCMOS25"},
    "worker": {"banks": (2, 3), "standard": "LVCMOS25"},
    "sram": {"banks": (0, 1), "standard": "LVCMOS33"},
    "host_clock": {"banks": (0,), "standard": "LVCMOS33"},
    "host": {"banks": (8,), "standard": "LVCMOS33"},
}

# clock ports and generated clock nets with their frequency in MHz
PORT_CLOCKS = {"osc_clk": 25.0, "osc_tx_clk": 25.0, "qspi_sck": 50.0}
RX_CLOCK_MHZ = 125.0
NET_CLOCKS = {"core_clk": 90.0, "sram_clk_pll": 90.0, "tx_clk": 125.0, "tx_clk_90": 125.0}

# the oscillator is fanned out on the board to the dedicated reference input of each PLL
REFERENCE_PINS = {"osc_clk": "URC_GPLL0T_IN", "osc_tx_clk": "LRC_GPLL0T_IN"}
QSPI_SCK_FUNCTION = "PCLKT0_0"
CONFIG_FLASH = re.compile(r"CSSPIN|^D[0-3]/")
PLL_INPUT = re.compile(r"^[UL][LR]C_GPLL\dT_IN$")

# the host pins avoid the flash pins and keep SN and DOUT/CSON free
HOST_PINS = {
    "qspi_cs_n": "U2",
    "qspi_io[0]": "V1",
    "qspi_io[1]": "U1",
    "qspi_io[2]": "T1",
    "qspi_io[3]": "R1",
    "host_irq_n": "T3",
}

RGMII_ORDER = ("rx_ctl", "rxd0", "rxd1", "rxd2", "rxd3", "txc", "tx_ctl", "txd0", "txd1", "txd2", "txd3")

ALLOWED_VALUES = {
    "DRIVE": {"4", "8", "12", "16"},
    "SLEWRATE": {"FAST", "SLOW"},
    "PULLMODE": {"UP", "DOWN", "NONE"},
}


class PinsError(Exception):
    pass


class Bit:
    def __init__(self, name, port, index, direction):
        self.name = name
        self.port = port
        self.index = index
        self.direction = direction


def load_package(path):
    if not path.is_file():
        raise PinsError(f"Trellis I/O database not found: {path} (give --iodb or set TRELLIS_IODB)")
    try:
        database = json.loads(path.read_text())
        package = database["packages"][PACKAGE]
        metadata = database["pio_metadata"]
    except (ValueError, KeyError) as error:
        raise PinsError(f"{path} is not a Trellis I/O database with package {PACKAGE}: {error}")
    sites = {(entry["row"], entry["col"], entry["pio"]): entry for entry in metadata}
    pins = {}
    for name, location in package.items():
        key = (location["row"], location["col"], location["pio"])
        if key not in sites:
            raise PinsError(f"{path}: pin {name} has no bank in pio_metadata")
        site = sites[key]
        pins[name] = {
            "bank": site["bank"],
            "function": site.get("function", ""),
            "row": key[0],
            "col": key[1],
            "pio": key[2],
        }
    return pins


def load_ports(path):
    if not path.is_file():
        raise PinsError(f"port list not found: {path}")
    declaration = re.compile(
        r"^(input|output|inout)\s+(?:(?:logic|wire|reg|var)\s+)?(?:\[(\d+):(\d+)\]\s*)?([A-Za-z_]\w*)\s*,?$")
    bits = []
    lines = list(enumerate(path.read_text().splitlines(), 1))
    if path.suffix == ".sv":
        # the port list of the module: from the line that opens it to the line ');'
        start = next((index for index, (_, line) in enumerate(lines)
                      if re.match(r"^\s*(\)\s*\(|module\s+\w+\s*\()\s*$", line)), None)
        end = next((index for index, (_, line) in enumerate(lines)
                    if start is not None and index > start and line.strip() == ");"), None)
        if start is None or end is None:
            raise PinsError(f"{path}: cannot find the module port list")
        lines = lines[start + 1:end]
    for number, line in lines:
        text = line.split("//")[0].strip()
        if not text:
            continue
        match = declaration.match(text)
        if not match:
            raise PinsError(f"{path}:{number}: cannot read port declaration '{text}'")
        direction, msb, lsb, name = match.groups()
        if msb is None:
            bits.append(Bit(name, name, None, direction))
            continue
        low, high = sorted((int(msb), int(lsb)))
        for index in range(low, high + 1):
            bits.append(Bit(f"{name}[{index}]", name, index, direction))
    if not bits:
        raise PinsError(f"{path}: no ports found")
    return bits


def group_of(port):
    if port.startswith("access_") or port in ("mdc", "mdio", "reset_n"):
        return "access"
    if port.startswith("worker_") or port in REFERENCE_PINS:
        return "worker"
    if port.startswith("sram_"):
        return "sram"
    if port == "qspi_sck":
        return "host_clock"
    if port.startswith("qspi_") or port == "host_irq_n":
        return "host"
    return None


def rgmii_role(bit):
    # flat vectors: port n uses rxd[4n+3:4n], rxc[n] and so on
    match = re.match(r"^(access|worker)_(rxc|rx_ctl|rxd|txc|tx_ctl|txd)$", bit.port)
    if not match:
        return None
    side, signal = match.groups()
    if signal in ("rxd", "txd"):
        return side, bit.index // 4, f"{signal}{bit.index % 4}"
    return side, bit.index, signal


def electrical(bit):
    standard = GROUPS[group_of(bit.port)]["standard"]
    settings = {"IO_TYPE": standard}
    port = bit.port
    output = bit.direction in ("output", "inout")

    # drive is set only on 3.3 V pins, the bitstream tools cannot encode it on 2.5 V pins
    if standard == "LVCMOS33" and output:
        if port == "sram_clk":
            settings["DRIVE"] = "12"
        elif port == "host_irq_n":
            settings["DRIVE"] = "4"
        else:
            settings["DRIVE"] = "8"

    if output:
        fast = port.startswith("sram_") or port.startswith("qspi_") or re.search(r"_(txc|tx_ctl|txd)$", port)
        settings["SLEWRATE"] = "FAST" if fast else "SLOW"

    if port in ("reset_n", "mdio", "qspi_cs_n", "qspi_io"):
        settings["PULLMODE"] = "UP"
    elif port == "qspi_sck":
        settings["PULLMODE"] = "DOWN"
    elif bit.direction in ("input", "inout"):
        settings["PULLMODE"] = "NONE"
    return settings


def intended_drive(bit, settings):
    if bit.direction == "input":
        return "input"
    if "DRIVE" in settings:
        return f"{settings['DRIVE']} mA"
    return "default"


def nearest(candidates, pins, anchor):
    return sorted(candidates, key=lambda pin: (abs(pins[pin]["row"] - pins[anchor]["row"]),
                                               pins[pin]["row"], pins[pin]["col"], pins[pin]["pio"]))


def assign(pins, bits):
    by_name = {bit.name: bit for bit in bits}
    placement = {}
    used = set()

    def place(name, pin):
        if name not in by_name:
            raise PinsError(f"plan places '{name}', which is not a port bit of the port list")
        if pin in used:
            raise PinsError(f"plan places two bits on pin {pin}")
        placement[name] = pin
        used.add(pin)

    def free_in(banks):
        return [pin for pin, info in pins.items() if info["bank"] in banks and pin not in used]

    def function_pin(function):
        found = [pin for pin, info in pins.items() if info["function"] == function]
        if len(found) != 1:
            raise PinsError(f"the package has {len(found)} pins with function {function}")
        return found[0]

    # fixed clock pins
    for port, function in REFERENCE_PINS.items():
        place(port, function_pin(function))
        used.add(function_pin(function.replace("T_IN", "C_IN")))
    place("qspi_sck", function_pin(QSPI_SCK_FUNCTION))

    rx_clock_pins = {}
    for side_name, side in (("access", "left"), ("worker", "right")):
        banks = SIDES[side]
        candidates = sorted((pin for pin, info in pins.items()
                             if info["bank"] in banks and info["function"].startswith("PCLKT")),
                            key=lambda pin: (banks.index(pins[pin]["bank"]), pins[pin]["function"]))
        ports = sorted({rgmii_role(bit)[1] for bit in bits if rgmii_role(bit) and rgmii_role(bit)[0] == side_name})
        if len(candidates) < len(ports):
            raise PinsError(f"{side} side has {len(candidates)} PCLKT pins for {len(ports)} receive clocks")
        for number, pin in zip(ports, candidates):
            place(f"{side_name}_rxc[{number}]", pin)
            rx_clock_pins[(side_name, number)] = pin

    # rgmii ports, each next to its receive clock in the clock's bank
    roles = {}
    for bit in bits:
        role = rgmii_role(bit)
        if role and role[2] != "rxc":
            roles[role] = bit.name
    for (side_name, number), clock_pin in sorted(rx_clock_pins.items()):
        bank = pins[clock_pin]["bank"]
        order = nearest(free_in((bank,)), pins, clock_pin)
        signals = [roles[(side_name, number, signal)] for signal in RGMII_ORDER if (side_name, number, signal) in roles]
        if len(order) < len(signals):
            raise PinsError(f"bank {bank} has no room for {side_name} port {number}")
        for name, pin in zip(signals, order):
            place(name, pin)

    # management, resets and leds on the free pins of each side
    for group, banks in (("access", (6, 7)), ("worker", (3, 2))):
        rest = [bit.name for bit in bits if group_of(bit.port) == group and bit.name not in placement]
        order = sorted(free_in(banks), key=lambda pin: (banks.index(pins[pin]["bank"]), pins[pin]["row"],
                                                       pins[pin]["col"], pins[pin]["pio"]))
        if len(order) < len(rest):
            raise PinsError(f"{group} side has {len(order)} free pins for {len(rest)} signals")
        for name, pin in zip(rest, order):
            place(name, pin)

    # sram on the top banks from the centre outwards, the quiet chip enable next to qspi_sck
    sram = [bit.name for bit in bits if group_of(bit.port) == "sram"]
    address = [name for name in sram if name.startswith("sram_addr[")]
    data = [name for name in sram if name.startswith("sram_dq[")]
    bank0 = sorted(free_in((0,)), key=lambda pin: (-pins[pin]["col"], pins[pin]["pio"]))
    bank1 = sorted(free_in((1,)), key=lambda pin: (pins[pin]["col"], pins[pin]["pio"]))
    head = ["sram_ce_n"] + address[:7]
    low_data = len(bank0) - len(head)
    left = head + data[:low_data]
    right = ["sram_clk", "sram_we_n", "sram_adv_ld"] + address[7:] + data[low_data:]
    if len(left) > len(bank0) or len(right) > len(bank1):
        raise PinsError("the sram does not fit banks 0 and 1")
    for name, pin in zip(left, bank0):
        place(name, pin)
    for name, pin in zip(right, bank1):
        place(name, pin)

    for name, pin in HOST_PINS.items():
        place(name, pin)

    missing = [bit.name for bit in bits if bit.name not in placement]
    if missing:
        raise PinsError(f"plan leaves {len(missing)} port bits without a pin: {', '.join(missing[:8])}")
    return placement


def sections(bits):
    order = [("oscillator and reset", lambda bit: bit.port in ("osc_clk", "osc_tx_clk", "reset_n"))]
    for side in ("access", "worker"):
        for number in range(4):
            order.append((f"{side} port {number}",
                          lambda bit, side=side, number=number: (rgmii_role(bit) or (None, None))[:2] == (side, number)))
    order += [
        ("phy management, resets and leds", lambda bit: bit.port in (
            "mdc", "mdio", "access_phy_reset_n", "worker_phy_reset_n", "access_led", "worker_led")),
        ("sram", lambda bit: bit.port.startswith("sram_")),
        ("host", lambda bit: group_of(bit.port) in ("host", "host_clock")),
    ]
    placed = set()
    result = []
    for title, test in order:
        members = [bit for bit in bits if test(bit) and bit.name not in placed]
        placed.update(bit.name for bit in members)
        result.append((title, members))
    leftover = [bit.name for bit in bits if bit.name not in placed]
    if leftover:
        raise PinsError(f"no constraint section for {', '.join(leftover)}")
    return result


def clock_ports(bits):
    clocks = {}
    for bit in bits:
        if bit.port in PORT_CLOCKS:
            clocks[bit.name] = PORT_CLOCKS[bit.port]
        elif bit.port in ("access_rxc", "worker_rxc"):
            clocks[bit.name] = RX_CLOCK_MHZ
    return clocks


def write_lpf(pins, bits, placement):
    lines = ["# generated by scripts/pins.py --write from rtl/top/card_top.sv, do not edit", ""]
    lines.append("# clocks")
    for name, frequency in clock_ports(bits).items():
        lines.append(f'FREQUENCY PORT "{name}" {frequency:.1f} MHz;')
    for name, frequency in NET_CLOCKS.items():
        lines.append(f'FREQUENCY NET "{name}" {frequency:.1f} MHz;')
    for title, members in sections(bits):
        lines += ["", f"# {title}"]
        for bit in members:
            settings = " ".join(f"{key}={value}" for key, value in electrical(bit).items())
            lines.append(f'LOCATE COMP "{bit.name}" SITE "{placement[bit.name]}";')
            lines.append(f'IOBUF PORT "{bit.name}" {settings};')
    return "\n".join(lines) + "\n"


def parse_lpf(path):
    if not path.is_file():
        raise PinsError(f"LPF file not found: {path}")
    errors = []
    locate, iobuf, frequency = {}, {}, {}
    text = ""
    for number, line in enumerate(path.read_text().splitlines(), 1):
        line = line.split("#")[0].split("//")[0]
        text += line + "\n"
    statements = text.split(";")
    if statements[-1].strip():
        errors.append(("syntax", f"text after the last semicolon: '{statements[-1].strip()[:40]}'"))
    for statement in statements[:-1]:
        words = statement.split()
        if not words:
            continue
        words = [word.strip('"') for word in words]
        command = " ".join(words)
        if words[0] == "LOCATE":
            if len(words) != 5 or words[1] != "COMP" or words[3] != "SITE":
                errors.append(("syntax", f"expected LOCATE COMP <port> SITE <pin>: '{command}'"))
                continue
            if words[2] in locate:
                errors.append(("syntax", f"second LOCATE for {words[2]}"))
            locate[words[2]] = words[4]
        elif words[0] == "IOBUF":
            if len(words) < 4 or words[1] != "PORT":
                errors.append(("syntax", f"expected IOBUF PORT <port> <attribute>=<value>...: '{command}'"))
                continue
            if words[2] in iobuf:
                errors.append(("syntax", f"second IOBUF for {words[2]}"))
            attributes = {}
            for setting in words[3:]:
                key, equals, value = setting.partition("=")
                if not equals or not value:
                    errors.append(("syntax", f"expected <attribute>=<value> in '{command}'"))
                elif key == "IO_TYPE":
                    if value not in VOLTAGE:
                        errors.append(("syntax", f"unknown IO_TYPE {value} for {words[2]}"))
                    attributes[key] = value
                elif key in ALLOWED_VALUES:
                    if value not in ALLOWED_VALUES[key]:
                        errors.append(("syntax", f"{key}={value} of {words[2]} is not one of "
                                                 f"{', '.join(sorted(ALLOWED_VALUES[key]))}"))
                    attributes[key] = value
                else:
                    errors.append(("syntax", f"unsupported attribute {key} for {words[2]}"))
            iobuf[words[2]] = attributes
        elif words[0] == "FREQUENCY":
            if len(words) != 5 or words[1] not in ("PORT", "NET"):
                errors.append(("syntax", f"expected FREQUENCY PORT|NET <name> <value> <unit>: '{command}'"))
                continue
            scale = {"MHZ": 1.0, "KHZ": 1e-3, "HZ": 1e-6}.get(words[4].upper())
            try:
                value = float(words[3])
            except ValueError:
                value = None
            if scale is None or value is None:
                errors.append(("syntax", f"cannot read frequency '{words[3]} {words[4]}' of {words[2]}"))
                continue
            frequency[(words[1], words[2])] = value * scale
        else:
            errors.append(("syntax", f"unsupported command '{command}'"))
    return locate, iobuf, frequency, errors


def load_plls(path):
    """(instance, corner, CLKI net) of every EHXPLLL placed with a BEL attribute in the top level."""
    text = re.sub(r"//[^\n]*", "", path.read_text())
    plls = []
    for match in re.finditer(r"EHXPLLL\s*#\s*\(.*?\)\s*(\w+)\s*\((.*?)\);", text, re.DOTALL):
        instance, connections = match.groups()
        head = text[:match.start()]
        bel = re.findall(r'\(\*\s*BEL\s*=\s*"X\d+/Y\d+/EHXPLL_([UL][LR])"\s*\*\)', head[-400:])
        clock = re.search(r"\.CLKI\s*\(\s*([A-Za-z_]\w*)\s*\)", connections)
        if not bel or not clock:
            raise PinsError(f"{path}: PLL {instance} needs a BEL attribute EHXPLL_<corner> and a CLKI net")
        plls.append((instance, bel[-1], clock.group(1)))
    if not plls:
        raise PinsError(f"{path}: no EHXPLLL instance found, the PLL reference rule cannot be checked")
    return plls


def check(pins, bits, path, plls):
    locate, iobuf, frequency, errors = parse_lpf(path)
    by_name = {bit.name: bit for bit in bits}

    def error(rule, message):
        errors.append((rule, message))

    for name in sorted(set(locate) | set(iobuf)):
        if name not in by_name:
            error("unknown-port", f"'{name}' is constrained but is not a port bit of the port list")

    users = {}
    for bit in bits:
        pin = locate.get(bit.name)
        if pin is None:
            error("missing-pin", f"{bit.name} has no LOCATE pin")
        elif pin not in pins:
            error("not-in-package", f"pin {pin} of {bit.name} is not a {PACKAGE} I/O pin")
        else:
            users.setdefault(pin, []).append(bit.name)
        if "IO_TYPE" not in iobuf.get(bit.name, {}):
            error("missing-iotype", f"{bit.name} has no IO_TYPE")
    for pin, names in sorted(users.items()):
        if len(names) > 1:
            error("pin-twice", f"pin {pin} is used by {' and '.join(names)}")

    # bank voltages
    bank_voltages = {}
    for bit in bits:
        pin = locate.get(bit.name)
        standard = iobuf.get(bit.name, {}).get("IO_TYPE")
        if pin in pins and standard in VOLTAGE:
            bank_voltages.setdefault(pins[pin]["bank"], {}).setdefault(VOLTAGE[standard], []).append(bit.name)
    for bank, voltages in sorted(bank_voltages.items()):
        if len(voltages) > 1:
            parts = [f"{voltage} V ({', '.join(names[:3])}{', ...' if len(names) > 3 else ''})"
                     for voltage, names in sorted(voltages.items())]
            error("bank-voltage", f"bank {bank} mixes {' and '.join(parts)}")

    # groups, standards and clock pins
    for bit in bits:
        group = group_of(bit.port)
        pin = locate.get(bit.name)
        attributes = iobuf.get(bit.name, {})
        standard = attributes.get("IO_TYPE")
        if group is None:
            error("bank-group", f"{bit.name} belongs to no signal group of the plan")
            continue
        plan = GROUPS[group]
        if standard and standard in VOLTAGE and standard != plan["standard"]:
            error("io-standard", f"{bit.name} is {standard}, the plan gives {group} signals {plan['standard']}")
        if pin not in pins:
            continue
        info = pins[pin]
        if info["bank"] not in plan["banks"]:
            banks = " and ".join(str(bank) for bank in plan["banks"])
            error("bank-group", f"{bit.name} is on pin {pin} in bank {info['bank']}, "
                                f"{group} signals belong on bank{'s' if len(plan['banks']) > 1 else ''} {banks}")
        if CONFIG_FLASH.search(info["function"]):
            error("config-pin", f"{bit.name} is on pin {pin} ({info['function']}), "
                                f"which the configuration flash uses")
        if bit.port in ("access_rxc", "worker_rxc"):
            side = SIDES["left" if bit.port == "access_rxc" else "right"]
            if not info["function"].startswith("PCLKT") or info["bank"] not in side:
                error("clock-pin", f"{bit.name} is on pin {pin} ({info['function'] or 'general I/O'}), "
                                   f"it needs a PCLKT pin in bank {min(side)} or {max(side)}")
        elif bit.port == "qspi_sck" and info["function"] != QSPI_SCK_FUNCTION:
            error("clock-pin", f"qspi_sck is on pin {pin} ({info['function'] or 'general I/O'}), "
                               f"it needs {QSPI_SCK_FUNCTION}")
        elif bit.port in REFERENCE_PINS and not PLL_INPUT.match(info["function"]):
            error("clock-pin", f"{bit.name} is on pin {pin} ({info['function'] or 'general I/O'}), "
                               f"it needs a true PLL input pin (GPLLnT_IN)")

        # drive and slew only where the flow applies them
        if "DRIVE" in attributes and standard and (standard != "LVCMOS33" or bit.direction == "input"):
            error("drive", f"{bit.name} sets DRIVE on a {standard} {bit.direction}, "
                           f"the bitstream tools apply DRIVE only to 3.3 V outputs")
        if "SLEWRATE" in attributes and bit.direction == "input":
            error("drive", f"{bit.name} sets SLEWRATE on an input")

    # each pll takes its reference from a port on its own dedicated input
    for instance, corner, reference in plls:
        pin = locate.get(reference)
        if reference not in by_name:
            error("pll-reference", f"PLL {instance} ({corner}) takes CLKI from {reference}, which is not a top-level port")
        elif pin in pins and not re.match(rf"^{corner}C_GPLL\dT_IN$", pins[pin]["function"]):
            error("pll-reference", f"PLL {instance} ({corner}) takes CLKI from {reference} on pin {pin} "
                                   f"({pins[pin]['function'] or 'general I/O'}), not from the dedicated "
                                   f"input {corner}C_GPLLnT_IN of its corner")

    # clock constraints
    wanted = {("PORT", name): value for name, value in clock_ports(bits).items()}
    wanted.update({("NET", name): value for name, value in NET_CLOCKS.items()})
    for (kind, name), value in wanted.items():
        given = frequency.get((kind, name))
        if given is None:
            error("frequency", f"clock {name} has no FREQUENCY {kind} constraint")
        elif abs(given - value) > 1e-6:
            error("frequency", f"FREQUENCY of {name} is {given:g} MHz, the plan gives {value:g} MHz")
    for kind, name in sorted(frequency):
        if kind == "PORT" and name not in by_name:
            error("unknown-port", f"FREQUENCY PORT names '{name}', which is not a port bit")
    return errors


def rst_table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def write_rst(pins, bits, placement):
    bank_pins = {}
    for pin, info in pins.items():
        bank_pins.setdefault(info["bank"], []).append(pin)
    bank_used = {}
    bank_standard = {}
    for bit in bits:
        bank = pins[placement[bit.name]]["bank"]
        bank_used[bank] = bank_used.get(bank, 0) + 1
        bank_standard[bank] = electrical(bit)["IO_TYPE"]
    side_of = {bank: side for side, banks in SIDES.items() for bank in banks}
    use = {
        0: "SRAM data, address and chip enable, qspi_sck on PCLKT0_0",
        1: "SRAM clock, control, address and data",
        2: "worker ports 0 and 1, osc_clk",
        3: "worker ports 2 and 3, worker PHY reset and LEDs, osc_tx_clk",
        6: "access ports 2 and 3, MDIO, resets and LEDs",
        7: "access ports 0 and 1",
        8: "configuration flash, QSPI chip select, data and interrupt",
    }
    bank_rows = []
    for bank in sorted(bank_pins):
        standard = bank_standard.get(bank)
        voltage = f"{VOLTAGE[standard]} V" if standard else "-"
        used = bank_used.get(bank, 0)
        bank_rows.append([bank, side_of.get(bank, "-"), voltage, len(bank_pins[bank]), used,
                          len(bank_pins[bank]) - used, use.get(bank, "")])
    total = sum(len(names) for names in bank_pins.values())

    pin_rows = []
    for title, members in sections(bits):
        for bit in members:
            pin = placement[bit.name]
            settings = electrical(bit)
            slew = settings.get("SLEWRATE", "-")
            pin_rows.append([bit.name, pin, pins[pin]["bank"], settings["IO_TYPE"], intended_drive(bit, settings),
                             slew.lower() if slew != "-" else "-", settings.get("PULLMODE", "-").lower(),
                             pins[pin]["function"] or "-"])

    def ball(pin):
        return re.sub(r"\d+", "", pin), int(re.sub(r"\D+", "", pin))

    reserved = sorted((pin for pin, info in pins.items() if CONFIG_FLASH.search(info["function"])), key=ball)
    complement_b = next(pin for pin, info in pins.items() if info["function"] == "LRC_GPLL0C_IN")
    kept = {"T2", "R3", "D17", complement_b}
    spare = sorted((pin for pin in pins if pin not in placement.values() and pin not in reserved
                    and pin not in kept), key=ball)
    spare_text = textwrap.fill(", ".join(spare), width=100)
    clock_rows = []
    for name in ["osc_clk", "osc_tx_clk", "qspi_sck"] + [f"access_rxc[{n}]" for n in range(4)] + [f"worker_rxc[{n}]" for n in range(4)]:
        pin = placement[name]
        clock_rows.append([name, pin, pins[pin]["bank"], pins[pin]["function"]])

    text = f""".. generated by scripts/pins.py --rst from the Trellis I/O database and rtl/top/card_top.sv, do not edit

Pin and Bank Plan
=================

The card uses {len(bits)} of the {total} I/O pins of the LFE5U-85F in the {PACKAGE} package. The access
PHYs sit on the left edge of the board and the worker PHYs on the right edge, so the access ports use
banks 6 and 7 and the worker ports banks 2 and 3, all at 2.5 V. The SRAM runs at 3.3 V on the top
banks 0 and 1. The host bus uses bank 8, which it shares with the configuration flash, and its clock
enters on PCLKT0_0 in bank 0, because bank 8 has no clock-capable pin. No bank carries both 2.5 V and
3.3 V signals. The constraint file ``constraints/card.lpf`` and this plan are generated from the same
rules by ``scripts/pins.py``, and ``scripts/pins.py --check`` enforces them on the constraint file.

Banks
-----

{rst_table(["Bank", "Side", "VCCIO", "Pins", "Used", "Free", "Use"], bank_rows)}

Each RGMII port keeps its twelve pins in the bank of its receive clock. Its receive signals take the
pins nearest the clock pin and its transmit signals the next nearest. The two RXC pins of a bank lie
next to each other, so the second port of each bank spreads further along the edge than the first.

The configuration flash uses pins {', '.join(reserved)} of bank 8 (chip select, data 0 to 3), which no
signal of the card uses. SN (T2) and DOUT/CSON (R3) are left free for slave SPI access and daisy
chaining. The complement pins of the two oscillator inputs (D17, URC_GPLL0C_IN, and {complement_b},
LRC_GPLL0C_IN) are left free to keep the PLL references quiet. The other unused pins are
{spare_text}.

Clock pins
----------

{rst_table(["Clock", "Pin", "Bank", "Function"], clock_rows)}

Every RGMII receive clock enters on a PCLKT pin of its own side, four per side, and drives a primary
clock. The 25 MHz oscillator is fanned out on the board to two pins, both LVCMOS25: ``osc_clk`` on
C18 (URC_GPLL0T_IN), the dedicated reference input of the upper right PLL, which is PLL A, and
``osc_tx_clk`` on {placement["osc_tx_clk"]} (LRC_GPLL0T_IN), the dedicated reference input of the lower right PLL,
which is PLL B. Neither reference passes through fabric routing.

Drive, slew and pull
--------------------

The RGMII transmit outputs use fast slew. MDC, MDIO, the PHY resets and the LEDs are slow. The SRAM
outputs use 8 mA with fast slew, and the SRAM clock 12 mA, because each drives a single load at
90 MHz. The QSPI data lines use 8 mA with fast slew and the interrupt 4 mA with slow slew.

Drive strength is set only on the 3.3 V pins. The bitstream tools encode DRIVE for 3.3 V pins only
(nextpnr warns and ignores it on a 2.5 V pin), so the 2.5 V outputs keep the default drive of their
LVCMOS25 setting, listed as default below. The intended value for the RGMII transmit outputs is
8 mA. The board's signal integrity simulation has to use the drive that the bitstream actually sets.

Inputs from the PHYs have no pull resistor, because many PHYs sample straps on their receive pins
during their reset and a pull-down in the FPGA would change them. The card reset input, MDIO, QSPI
chip select and QSPI data have pull-ups, so they rest inactive while nothing drives them. qspi_sck
has a pull-down, so the clock rests low between transfers.

Constraint file
---------------

The constraint file holds the clock frequencies first and then, for each interface, one LOCATE COMP
and one IOBUF PORT line per port bit. nextpnr-ecp5 0.11 applies LOCATE COMP, FREQUENCY PORT, FREQUENCY
NET and the IOBUF attributes that this plan uses (IO_TYPE, DRIVE, SLEWRATE and PULLMODE). It ignores
BLOCK, BANK, USE PRIMARY, INPUT_SETUP, CLOCK_TO_OUT, MAXDELAY and MULTICYCLE without a message, and it
skips without a message a LOCATE COMP or IOBUF PORT whose port does not exist. It warns about and
ignores DRIVE on a 2.5 V pin and a FREQUENCY NET for a missing net. Interface timing is therefore
budgeted in the interface timing budgets and not constrained here, and ``scripts/pins.py --check``
rejects a constraint for a name that is not a port bit.

The check also rejects a port bit without a pin or IO_TYPE, a pin used twice or missing from the
package, a bank with both 2.5 V and 3.3 V signals, a signal outside the banks or the I/O standard of
its group, a receive clock off the PCLKT pins of its side, ``qspi_sck`` off PCLKT0_0, an oscillator
input off a true PLL input pin, a PLL of ``card_top`` whose CLKI does not come from a port on the
dedicated reference input of its own corner (read from the EHXPLLL instances and their BEL
attributes), a signal on a configuration flash pin, DRIVE on a pin other than a 3.3 V output, and a
clock without its FREQUENCY line.

The whole design is placed and routed with this constraint file by ``make pnr``, and its run
records in ``runs/`` give the result. ``card_top`` connects the CLKI of each PLL straight to its own
reference port and nothing else, so the reference can take the dedicated path from the pad.

This plan is frozen. Timing closure works around the pinout, and a change of pin, bank or I/O
standard is a change of the board.

Pin table
---------

{rst_table(["Port", "Pin", "Bank", "Standard", "Drive", "Slew", "Pull", "Function"], pin_rows)}
"""
    return text


def main():
    parser = argparse.ArgumentParser(description="pin and bank plan of the card: write, check and document the LPF")
    mode = parser.add_mutually_exclusive_group(required=True)
    mode.add_argument("--write", nargs="?", const=str(DEFAULT_LPF), metavar="LPF", help="write the LPF")
    mode.add_argument("--check", metavar="LPF", help="check an LPF against the port list and the rules")
    mode.add_argument("--rst", nargs="?", const=str(DEFAULT_RST), metavar="RST", help="write the pin plan document")
    parser.add_argument("--iodb", default=os.environ.get("TRELLIS_IODB", DEFAULT_IODB),
                        help="Trellis iodb.json of the LFE5U-85F (default $TRELLIS_IODB or the installed database)")
    parser.add_argument("--ports", default=str(DEFAULT_PORTS), help="top-level port list")
    parser.add_argument("--plls", default=str(DEFAULT_PORTS), help="top level whose EHXPLLL instances are checked")
    args = parser.parse_args()

    try:
        pins = load_package(Path(args.iodb))
        bits = load_ports(Path(args.ports))
        if args.check:
            errors = check(pins, bits, Path(args.check), load_plls(Path(args.plls)))
            for rule, message in errors:
                print(f"pins: error [{rule}]: {message}")
            if errors:
                print(f"pins: {args.check} fails the pin check with {len(errors)} error{'s' if len(errors) > 1 else ''}")
                return 1
            print(f"pins: {args.check} passes the pin check ({len(bits)} port bits, "
                  f"{len(clock_ports(bits)) + len(NET_CLOCKS)} clocks)")
            return 0
        placement = assign(pins, bits)
        if args.write:
            output, text = Path(args.write), write_lpf(pins, bits, placement)
        else:
            output, text = Path(args.rst), write_rst(pins, bits, placement)
        output.parent.mkdir(parents=True, exist_ok=True)
        output.write_text(text)
        print(f"pins: wrote {output}")
        return 0
    except PinsError as error:
        print(f"pins: error: {error}", file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
