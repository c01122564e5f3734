#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parent.parent.parent
LPF = ROOT / "constraints" / "card.lpf"


def site_of(lines, port):
    for line in lines:
        match = re.match(rf'LOCATE COMP "{re.escape(port)}" SITE "([^"]+)";', line)
        if match:
            return match.group(1)
    raise KeyError(port)


def set_site(lines, port, pin):
    return [f'LOCATE COMP "{port}" SITE "{pin}";' if line.startswith(f'LOCATE COMP "{port}" ') else line
            for line in lines]


def swap_sites(lines, first, second):
    first_pin, second_pin = site_of(lines, first), site_of(lines, second)
    return set_site(set_site(lines, first, second_pin), second, first_pin)


def drop(lines, prefix):
    kept = [line for line in lines if not line.startswith(prefix)]
    if len(kept) != len(lines) - 1:
        raise ValueError(f"expected exactly one line starting with {prefix}")
    return kept


def edit_iobuf(lines, port, old, new):
    prefix = f'IOBUF PORT "{port}" '
    result = []
    for line in lines:
        if line.startswith(prefix):
            if old not in line:
                raise ValueError(f"'{old}' not in {line}")
            line = line.replace(old, new)
        result.append(line)
    return result


def retype(lines, test, old, new):
    return [line.replace(old, new) if line.startswith("IOBUF PORT") and test(line.split('"')[1]) else line
            for line in lines]


# name, rules the case must raise, description, edit
CASES = [
    ("syntax", {"syntax"}, "mdio pull mode SIDEWAYS",
     lambda lines: edit_iobuf(lines, "mdio", "PULLMODE=UP", "PULLMODE=SIDEWAYS")),
    ("unknown_port", {"unknown-port", "frozen-added"}, "IOBUF for access_rxd[16], which does not exist",
     lambda lines: lines + ['IOBUF PORT "access_rxd[16]" IO_TYPE=LVCMOS25;']),
    ("missing_pin", {"missing-pin", "frozen-location"}, "LOCATE of sram_dq[7] removed",
     lambda lines: drop(lines, 'LOCATE COMP "sram_dq[7]" ')),
    ("missing_iotype", {"missing-iotype", "frozen-standard"}, "IO_TYPE of qspi_io[2] removed",
     lambda lines: edit_iobuf(lines, "qspi_io[2]", "IO_TYPE=LVCMOS33 ", "")),
    ("not_in_package", {"not-in-package", "frozen-location"}, "worker_led[1] on A1, which is no I/O pin",
     lambda lines: set_site(lines, "worker_led[1]", "A1")),
    ("pin_twice", {"pin-twice", "frozen-location"}, "access_rxd[1] on the pin of access_rxd[0]",
     lambda lines: set_site(lines, "access_rxd[1]", site_of(lines, "access_rxd[0]"))),
    ("bank_voltage", {"bank-voltage", "bank-group", "frozen-location", "frozen-voltage"}, "host_irq_n (3.3 V) on free pin P2 of 2.5 V bank 6",
     lambda lines: set_site(lines, "host_irq_n", "P2")),
    ("io_standard", {"io-standard", "frozen-standard", "frozen-voltage"}, "every worker signal and both oscillator inputs at LVCMOS33",
     lambda lines: retype(lines, lambda port: port.startswith("worker_") or port in ("osc_clk", "osc_tx_clk"),
                          "IO_TYPE=LVCMOS25", "IO_TYPE=LVCMOS33")),
    ("bank_group", {"bank-group", "frozen-location"}, "access_led[0] and worker_led[0] swapped across the sides",
     lambda lines: swap_sites(lines, "access_led[0]", "worker_led[0]")),
    ("clock_pin_rxc", {"clock-pin", "frozen-location"}, "access_rxc[0] and access_rxd[0] swapped",
     lambda lines: swap_sites(lines, "access_rxc[0]", "access_rxd[0]")),
    ("clock_pin_qspi_sck", {"clock-pin", "frozen-location"}, "qspi_sck and sram_addr[0] swapped, qspi_sck on PCLKT0_1",
     lambda lines: swap_sites(lines, "qspi_sck", "sram_addr[0]")),
    ("clock_pin_osc", {"clock-pin", "pll-reference", "frozen-location"}, "osc_clk and worker_led[0] swapped",
     lambda lines: swap_sites(lines, "osc_clk", "worker_led[0]")),
    ("pll_reference", {"pll-reference", "frozen-location"}, "osc_clk and osc_tx_clk swapped, each PLL fed from the other corner",
     lambda lines: swap_sites(lines, "osc_clk", "osc_tx_clk")),
    ("config_pin", {"config-pin", "frozen-location"}, "qspi_io[0] on W2, the flash data 0 pin",
     lambda lines: set_site(lines, "qspi_io[0]", "W2")),
    ("drive", {"drive"}, "DRIVE=8 on the 2.5 V output access_txd[0]",
     lambda lines: edit_iobuf(lines, "access_txd[0]", "SLEWRATE=FAST", "DRIVE=8 SLEWRATE=FAST")),
    ("frequency", {"frequency"}, "FREQUENCY of worker_rxc[2] removed",
     lambda lines: drop(lines, 'FREQUENCY PORT "worker_rxc[2]" ')),
    ("frequency_value", {"frequency"}, "tx_clk constrained to 100 MHz",
     lambda lines: [line.replace('"tx_clk" 125.0 MHz', '"tx_clk" 100.0 MHz') for line in lines]),
    ("frozen_location", {"frozen-location"}, "access_led[0] moved from N1 to the free pin P3 of its bank",
     lambda lines: set_site(lines, "access_led[0]", "P3")),
    ("frozen_removed", {"frozen-removed", "missing-pin", "missing-iotype"}, "worker_led[1] left unconstrained",
     lambda lines: drop(drop(lines, 'LOCATE COMP "worker_led[1]" '), 'IOBUF PORT "worker_led[1]" ')),
    ("frozen_standard", {"frozen-standard", "frozen-voltage", "io-standard", "bank-voltage"},
     "access_led[1] at LVCMOS33 in 2.5 V bank 6",
     lambda lines: edit_iobuf(lines, "access_led[1]", "IO_TYPE=LVCMOS25", "IO_TYPE=LVCMOS33")),
]


def build(source_text):
    lines = source_text.splitlines()
    if not lines or not lines[0].startswith("# generated by scripts/pins.py"):
        raise ValueError(f"{LPF} does not start with the generator line")
    result = {}
    for name, rules, description, edit in CASES:
        body = edit(lines[1:])
        header = f"# generated by tests/cases/pins/make_cases.py from constraints/card.lpf, bad case: {description}"
        result[f"{name}.lpf"] = "\n".join([header] + body) + "\n"
    return result


def main():
    parser = argparse.ArgumentParser(description="derive the bad-input LPF cases from the committed LPF")
    parser.add_argument("--check", action="store_true", help="fail if a case file differs from its derivation")
    args = parser.parse_args()
    cases = build(LPF.read_text())
    stale = []
    for name, text in cases.items():
        path = HERE / name
        if args.check:
            if not path.is_file() or path.read_text() != text:
                stale.append(name)
        else:
            path.write_text(text)
    if stale:
        print(f"make_cases: stale cases {', '.join(stale)}, run tests/cases/pins/make_cases.py")
        return 1
    print(f"make_cases: {len(cases)} cases {'up to date' if args.check else 'written'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
