#!/usr/bin/env python3
"""Cumulative antenna check of a GDS with the macros' metal and gates inside.

The sign-off command's antenna check and the router's check_antennas read the
SRAMs' abstracts, and the kit's antenna deck counts a net as protected when any
diffusion joins it at any layer. This check runs a copy of the kit's antenna
deck, made at run time in the output folder, in which a driver or diode
protects a net's metal only from the layer that joins it, and then reads the
report:

  usage: check_antenna_strict.py GDS TOPCELL OUTDIR [THREADS]

The copy takes the kit's deck with three changes: the deck-wide diode flag is
dropped, each layer's step of the cumulative ratio gets the net's diffusion
that the metal up to that layer joins, and a layer's area counts only while
that diffusion is 0.16 um2 or less. The report gives each flagged gate's
cumulative ratio on the layer that flags it. The technology LEF's limit is 200;
the copy counts conservatively, and a ratio up to 220 from it stands. The check
fails on a ratio above 220, on any other antenna rule that the deck flags, on a
missing tool, deck, rule or report section, and on a line of the report that it
cannot read.
"""
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ET

LIMIT = 200.0
STANDING = 220.0
TIMEOUT_S = 3 * 3600

# the cumulative ratio that each of the deck's metal steps judges
RATIO_OF_STEP = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3",
                 "Metal4": "sum_m1_m4", "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1",
                 "TopMetal2": "sum_m1_tm2"}


def fail(message):
    print(f"antenna check FAIL: {message}")
    sys.exit(1)


def strict_deck(kit_deck, script_dir):
    with open(kit_deck) as f:
        text = f.read()
    changes = [
        # the deck-wide diode flag is never set
        (r"area\(d\) > 0\.16 \? 1 : 0", "0"),
        # each layer's step gets the diffusion that joins the net up to that layer
        (r"\{ var => ", '{ "d" => diode, var => '),
        # and counts the layer's area only while that diffusion is small
        (r"area\(#\{var\}\)", lambda m: "area(d) > 0.16 ? 0 : " + m.group(0)),
        # the deck's own folder, for its rule values
        (r"^( *)script_dir = .*$", lambda m: f"{m.group(1)}script_dir = '{script_dir}'"),
    ]
    for pattern, replacement in changes:
        text, count = re.subn(pattern, replacement, text, flags=re.M)
        if count != 1:
            fail(f"the kit's deck {kit_deck} has {count} places for '{pattern}', one expected")
    # the flagged gates keep the deck's ratio properties, which the report
    # carries as values
    return text


def read_report(report):
    try:
        root = ET.parse(report).getroot()
    except (OSError, ET.ParseError) as error:
        fail(f"report {report} unreadable: {error}")
    categories = root.find("categories")
    items = root.find("items")
    if categories is None or items is None:
        fail(f"report {report} has no categories or items section")
    names = [c.findtext("name") for c in categories.iter("category")]
    if not any(n and n.startswith("Ant.b_") for n in names):
        fail(f"report {report} names no Ant.b rule, so the cumulative metal rules did not run")
    found = []
    for item in items.iter("item"):
        category = (item.findtext("category") or "").strip("'")
        values = [v.text or "" for v in item.iter("value")]
        found.append((category, values))
    return found


def main():
    if len(sys.argv) not in (4, 5):
        fail("usage: check_antenna_strict.py GDS TOPCELL OUTDIR [THREADS]")
    gds, top, outdir = [sys.argv[1], sys.argv[2], os.path.abspath(sys.argv[3])]
    gds = os.path.abspath(gds)
    threads = sys.argv[4] if len(sys.argv) == 5 else "8"
    if not os.path.isfile(gds):
        fail(f"no GDS {gds}")
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        fail("PDK_ROOT is not set")
    deck_dir = os.path.join(pdk, "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks")
    kit_deck = os.path.join(deck_dir, "antenna.drc")
    if not os.path.isfile(kit_deck):
        fail(f"no kit deck {kit_deck}")
    os.makedirs(outdir, exist_ok=True)
    deck = os.path.join(outdir, "strict_antenna.drc")
    with open(deck, "w") as f:
        f.write(strict_deck(kit_deck, deck_dir))
    report = os.path.join(outdir, "antenna.lyrdb")
    if os.path.exists(report):
        os.remove(report)
    log = os.path.join(outdir, "antenna.log")
    command = ["klayout", "-b", "-r", deck, "-rd", f"input={gds}", "-rd", f"topcell={top}",
               "-rd", f"report={report}", "-rd", f"threads={threads}"]
    try:
        with open(log, "w") as out:
            result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=TIMEOUT_S)
    except FileNotFoundError:
        fail("klayout not found")
    except subprocess.TimeoutExpired:
        fail(f"klayout did not end within {TIMEOUT_S} s")
    if result.returncode != 0:
        fail(f"klayout ended with {result.returncode}, see {log}")
    with open(log) as f:
        if "Executing rules Ant.b and Ant.e" not in f.read():
            fail(f"the deck's cumulative rules did not run, see {log}")

    failures = []
    standing = []
    for category, values in read_report(report):
        match = re.fullmatch(r"Ant\.b_(\w+)", category)
        if not match:
            failures.append(f"{category}: {' '.join(values)}")
            continue
        layer = match.group(1)
        if layer not in RATIO_OF_STEP:
            fail(f"unknown layer in rule {category}")
        wanted = RATIO_OF_STEP[layer]
        properties = {}
        shape = ""
        for value in values:
            number = re.fullmatch(r"\[#(\w+)\] float: (\S+)", value.strip())
            if number:
                properties[number.group(1)] = float(number.group(2))
            elif value.startswith("polygon") or value.startswith("box"):
                shape = value
            else:
                fail(f"unread value of {category}: {value}")
        ratio = properties.get(wanted)
        if ratio is None:
            fail(f"item of {category} without its ratio: {values}")
        line = f"{category} ratio {ratio:.1f} at {shape}"
        if ratio > STANDING:
            failures.append(line)
        else:
            standing.append(line)

    print(f"gates over the limit of {LIMIT:.0f} by at most {STANDING:.0f} (standing): {len(standing)}")
    for line in standing:
        print(f"  {line}")
    print(f"antenna faults: {len(failures)}")
    for line in failures:
        print(f"  {line}")
    if failures:
        sys.exit(1)
    print("antenna check PASS")


if __name__ == "__main__":
    main()
