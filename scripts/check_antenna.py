"""Antenna ratios of a layout stream by a stricter copy of the kit's antenna deck.

The kit's antenna deck gives a net the large with-diode limit (Ant.e, Ant.f) as soon as any
diffusion joins it on any layer, so a driver that only a higher metal joins protects the lower
metal too. This check writes a copy of the deck at run time into its own folder, with three
changes: no net counts as protected as a whole; every layer's ratio in the cumulative sums is
taken with the connectivity up to that layer and counts as zero where a diffusion of more than
0.16 um2 (a driver or a diode) is joined by then; the deck's folder points at the kit, for its
rule values. So a driver or diode counts only from the metal that joins it, and the deck reads
the gates and wiring inside the SRAMs from the stream as well. The limits are the kit's rule
values (cumulative metal 200, cumulative via 20, poly 200, contact 20).

The deck is run by KLayout in batch mode. The check fails on any marker, on a deck that cannot
be written with all three changes, on a KLayout run that fails or leaves no report, and on a
report that lacks one of the rules.
"""

import argparse
import os
import pathlib
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree

KIT_DECKS = pathlib.Path(os.environ.get("PDK_ROOT", "/nonexistent")) / "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks"

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
RULES = (["Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"]
         + [f"Ant.{kind}_{metal}" for kind in "be" for metal in METALS]
         + [f"Ant.{kind}_{via}" for kind in "df" for via in VIAS])


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def strict_deck(kit_deck):
    """The kit's deck with the three changes, each of which must apply exactly once."""
    text = kit_deck.read_text()
    changes = [
        # no net is protected as a whole
        ("area(d) > 0.16 ? 1 : 0", "0"),
        # the diffusion joins each layer's evaluation, with the connectivity up to that layer
        ("{ var =>", '{ "d" => diode, var =>'),
        # a layer's ratio is zero where a diffusion is joined by then
        ("area(#{var})", "area(d) > 0.16 ? 0 : area(#{var})"),
    ]
    for old, new in changes:
        count = text.count(old)
        if count != 1:
            fail(f"the kit's deck {kit_deck} holds '{old}' {count} times, not once; the strict copy cannot be written")
        text = text.replace(old, new)
    lines = text.splitlines()
    folder = [index for index, line in enumerate(lines) if line.strip().startswith("script_dir = ")]
    if len(folder) != 1:
        fail(f"the kit's deck {kit_deck} sets script_dir {len(folder)} times, not once")
    lines[folder[0]] = f"  script_dir = '{kit_deck.parent}'"
    return "\n".join(lines) + "\n"


def read_report(report):
    """Markers by rule, with each marker's first value, from KLayout's report database."""
    try:
        root = ElementTree.parse(report).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"report {report} cannot be read: {error}")
    rules = {}
    for category in root.iter("category"):
        name = category.findtext("name")
        if name is not None:
            rules[name.strip("'")] = []
    items = root.find("items")
    if items is None:
        fail(f"report {report} has no items section")
    for item in items.iter("item"):
        category = (item.findtext("category") or "").strip("'")
        values = [value.text for value in item.iter("value") if value.text]
        if category not in rules:
            fail(f"report {report} has a marker of an unknown rule '{category}'")
        rules[category].append(values[0] if values else "(no shape)")
    return rules


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", default="edge_smoother")
    parser.add_argument("--out", required=True, help="folder of the deck, its log and its report")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=7200, help="seconds before the KLayout run counts as failed")
    args = parser.parse_args()

    gds = pathlib.Path(args.gds).resolve()
    if not gds.is_file():
        fail(f"missing {gds}")
    kit_deck = KIT_DECKS / "antenna.drc"
    if not kit_deck.is_file():
        fail(f"missing the kit's deck {kit_deck}")
    out = pathlib.Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    deck = out / "antenna_strict.drc"
    deck.write_text(strict_deck(kit_deck))
    report = out / "antenna_strict.lyrdb"
    log = out / "antenna_strict.log"
    if report.exists():
        report.unlink()

    command = ["klayout", "-b", "-r", str(deck), "-rd", f"input={gds}", "-rd", f"topcell={args.top}",
               "-rd", f"report={report}", "-rd", f"log={log}", "-rd", f"threads={args.threads}"]
    start = time.time()
    try:
        run = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail(f"KLayout's antenna run on {gds} did not end within {args.timeout} s")
    (out / "klayout.out").write_text(run.stdout)
    if run.returncode != 0:
        print("\n".join(run.stdout.splitlines()[-15:]))
        fail(f"KLayout's antenna run on {gds} ended with exit {run.returncode}")
    if not report.is_file():
        fail(f"KLayout's antenna run left no report {report}")

    rules = read_report(report)
    missing = [rule for rule in RULES if rule not in rules]
    if missing:
        fail(f"report {report} lacks the rules {', '.join(missing)}")
    markers = {rule: shapes for rule, shapes in rules.items() if shapes}
    print(f"antenna (strict copy of the kit's deck) on {gds}: {len(rules)} rules, "
          f"{sum(len(shapes) for shapes in markers.values())} markers, {time.time() - start:.0f} s")
    # A gate over a cumulative limit stays over it on every layer above: each marked gate is
    # listed once, with the rules that mark it, in the deck's order
    order = {rule: index for index, rule in enumerate(RULES)}
    shapes = {}
    for rule, found in markers.items():
        for shape in found:
            shapes.setdefault(shape, []).append(rule)
    for rule, found in sorted(markers.items(), key=lambda pair: order.get(pair[0], len(order))):
        print(f"  {rule}: {len(found)} markers")
    for shape, found in list(shapes.items())[:40]:
        found.sort(key=lambda rule: order.get(rule, len(order)))
        print(f"  {shape}: {found[0]}" + (f" to {found[-1]}" if len(found) > 1 else ""))
    if markers:
        fail(f"{sum(len(shapes) for shapes in markers.values())} antenna markers in {gds}; report {report}")
    print("PASS antenna, strict copy of the kit's deck")


if __name__ == "__main__":
    main()
