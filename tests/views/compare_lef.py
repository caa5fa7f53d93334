#!/usr/bin/env python3
# ----------------------------------------------------------------------
# compare_lef.py    Built abstract against the abstract of a release
# ----------------------------------------------------------------------

# A new release must drop into the place of the old one, so its abstract
# keeps the outline and every pin of the old: the same names, directions
# and uses, and the same shapes on the same layers. Obstructions may
# differ and are not compared.

import argparse
import collections
import decimal
import pathlib
import re
import subprocess
import sys

from check_views import PLAN

# Statements of the macro that make its outline
OUTLINE = ("CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE")

# Statements of the file that are read and dropped
HEADER = ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "MANUFACTURINGGRID")


class LefError(Exception):
    pass


# ======================================================================
# LEF
# ======================================================================

TOKEN = re.compile(r'"[^"]*"|;|[^\s;]+')


def word(text):
    # Numbers compare by value, so that 0.084 and 0.0840 are one place
    try:
        value = decimal.Decimal(text)
    except decimal.InvalidOperation:
        return text
    return value.normalize() if value else decimal.Decimal(0)


def read_lef(text, source, design):
    tokens = TOKEN.findall(re.sub(r"#[^\n]*", " ", text))
    position = 0

    def take():
        nonlocal position
        if position >= len(tokens):
            raise LefError(f"{source}: ends early")
        position += 1
        return tokens[position - 1]

    def statement(first):
        words = [first]
        while (token := take()) != ";":
            words.append(token)
        return words

    def skip_to(*end):
        while tuple(tokens[position:position + len(end)]) != end:
            take()
        for _ in end:
            take()

    outline = {}
    pins = {}
    found = False
    while position < len(tokens):
        token = take()
        if token == "END" and tokens[position:position + 1] == ["LIBRARY"]:
            break
        if token in ("UNITS", "PROPERTYDEFINITIONS"):
            skip_to("END", token)
        elif token == "SITE" or (token == "MACRO" and tokens[position] != design):
            name = take()
            skip_to("END", name)
        elif token == "MACRO":
            take()
            found = True
            while (token := take()) != "END":
                if token == "PIN":
                    name = take()
                    if name in pins:
                        raise LefError(f"{source}: pin {name} twice")
                    pins[name] = read_pin(take, statement, name)
                elif token == "OBS":
                    while take() != "END":
                        pass
                else:
                    words = statement(token)
                    outline.setdefault(token, []).append(tuple(word(text) for text in words[1:]))
            if take() != design:
                raise LefError(f"{source}: MACRO {design} closed by another name")
        elif token in HEADER:
            statement(token)
        else:
            raise LefError(f"{source}: unknown statement {token} at token {position}")
    if not found:
        raise LefError(f"{source}: no MACRO {design}")
    for keyword in ("CLASS", "FOREIGN", "SIZE"):
        if keyword not in outline:
            raise LefError(f"{source}: MACRO {design} has no {keyword}")
    if not pins:
        raise LefError(f"{source}: MACRO {design} has no pins")
    return outline, pins


def read_pin(take, statement, name):
    pin = {"DIRECTION": None, "USE": "SIGNAL", "ports": []}
    while (token := take()) != "END":
        if token == "PORT":
            shapes = []
            layer = None
            while (token := take()) != "END":
                words = tuple(word(text) for text in statement(token))
                if token == "LAYER":
                    layer = words[1:]
                elif token in ("RECT", "POLYGON", "VIA"):
                    shapes.append((layer, words))
                else:
                    shapes.append((None, words))
            pin["ports"].append(tuple(sorted(shapes, key=str)))
        else:
            words = statement(token)
            if token in ("DIRECTION", "USE"):
                pin[token] = " ".join(words[1:])
    if take() != name:
        raise LefError(f"pin {name} closed by another name")
    pin["ports"].sort(key=str)
    return pin


# ======================================================================
# Checks
# ======================================================================

class Verdicts:
    def __init__(self):
        self.failed = 0

    def item(self, passed, text):
        self.failed += not passed
        print(f"lef-release {text}  {'pass' if passed else 'FAIL'}")


def show(words):
    return " ".join(f"{value:f}" if isinstance(value, decimal.Decimal) else value for value in words)


def show_shape(shape):
    layer, words = shape
    return f"{show(layer) if layer else ''} {show(words)}".strip()


def pin_group(name, pin):
    if pin["USE"] in ("POWER", "GROUND"):
        return (1, name)
    for number, (prefix, _) in enumerate(PLAN):
        if name.startswith(prefix):
            return (0, number, prefix)
    return (0, len(PLAN), "unplanned")


def compare(verdicts, new, old, label):
    new_outline, new_pins = new
    old_outline, old_pins = old

    keywords = [keyword for keyword in OUTLINE if keyword in new_outline or keyword in old_outline]
    changed = [f"{keyword} {'; '.join(show(words) for words in new_outline.get(keyword, [])) or 'none'}, "
               f"{label} {'; '.join(show(words) for words in old_outline.get(keyword, [])) or 'none'}"
               for keyword in keywords if new_outline.get(keyword) != old_outline.get(keyword)]
    verdicts.item(not changed, "outline " + ("; ".join(changed) if changed else
                  ", ".join(f"{keyword} {show(old_outline[keyword][0])}" for keyword in keywords)))

    missing = sorted(set(old_pins) - set(new_pins))
    extra = sorted(set(new_pins) - set(old_pins))
    verdicts.item(not missing and not extra,
                  f"pins {len(new_pins)}, {label} {len(old_pins)}"
                  + (f", missing {', '.join(missing[:4])}" if missing else "")
                  + (f", new {', '.join(extra[:4])}" if extra else ""))

    groups = collections.defaultdict(list)
    for name in sorted(set(old_pins) & set(new_pins)):
        groups[pin_group(name, old_pins[name])].append(name)
    for group in sorted(groups):
        names = groups[group]
        supply = group[0] == 1
        wrong = []
        shapes = 0
        layers = set()
        for name in names:
            new_pin, old_pin = new_pins[name], old_pins[name]
            for key in ("DIRECTION", "USE"):
                if new_pin[key] != old_pin[key]:
                    wrong.append(f"{name} {key.lower()} {new_pin[key]}, {label} {old_pin[key]}")
            shapes += sum(len(port) for port in old_pin["ports"])
            layers |= {show(layer) for port in old_pin["ports"] for layer, _ in port if layer}
            if new_pin["ports"] == old_pin["ports"]:
                continue
            new_shapes = collections.Counter(shape for port in new_pin["ports"] for shape in port)
            old_shapes = collections.Counter(shape for port in old_pin["ports"] for shape in port)
            lost = sorted(old_shapes - new_shapes, key=str)
            added = sorted(new_shapes - old_shapes, key=str)
            if lost or added:
                wrong.append(f"{name} has {show_shape(added[0]) if added else 'nothing'}"
                             f" where {label} has {show_shape(lost[0]) if lost else 'nothing'}"
                             + (f" ({len(lost)} shapes lost, {len(added)} added)" if len(lost) + len(added) > 2 else ""))
            else:
                wrong.append(f"{name} has {len(new_pin['ports'])} ports, {label} {len(old_pin['ports'])}")
        if supply:
            pin = old_pins[names[0]]
            text = f"{names[0]:<9} {str(pin['USE']).lower()} {str(pin['DIRECTION']).lower()}"
        else:
            text = f"{group[-1]:<9} {len(names):3d} pin{'s' * (len(names) != 1)}, direction, use"
        text += f" and {shapes} shape{'s' * (shapes != 1)} on {', '.join(sorted(layers)) or 'nothing'}"
        verdicts.item(not wrong, text + (f": {'; '.join(wrong[:4])}" if wrong else ""))


# Read from the repository that holds this script, wherever it is called
def release_text(commit, path):
    root = pathlib.Path(__file__).resolve().parents[2]
    try:
        done = subprocess.run(["git", "-C", str(root), "show", f"{commit}:{path}"], capture_output=True, text=True)
    except OSError as error:
        raise LefError(f"git show {commit}:{path}: {error}") from None
    if done.returncode != 0:
        raise LefError(f"git show {commit}:{path} failed: {done.stderr.strip() or done.returncode}")
    if not done.stdout.strip():
        raise LefError(f"git show {commit}:{path} gave an empty file")
    return done.stdout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="prfe")
    parser.add_argument("--lef", required=True, type=pathlib.Path, help="the built abstract")
    reference = parser.add_mutually_exclusive_group(required=True)
    reference.add_argument("--release", help="commit of the release")
    reference.add_argument("--reference", type=pathlib.Path, help="a committed abstract, read as a file")
    parser.add_argument("--release-file", default="views/prfe.lef", help="the abstract's path in that commit")
    parser.add_argument("--label", default="release", help="name of the release in the lines")
    args = parser.parse_args()

    verdicts = Verdicts()
    try:
        if args.reference:
            if not args.reference.is_file():
                raise LefError(f"missing LEF {args.reference}")
            source = str(args.reference)
            old = read_lef(args.reference.read_text(), source, args.design)
        else:
            source = f"{args.release}:{args.release_file}"
            old = read_lef(release_text(args.release, args.release_file), source, args.design)
        if not args.lef.is_file():
            raise LefError(f"missing LEF {args.lef}")
        new = read_lef(args.lef.read_text(), args.lef, args.design)
        print(f"lef-release {args.lef} against {source} ({args.label})")
        compare(verdicts, new, old, args.label)
    except (OSError, ValueError, LefError) as error:
        print(f"lef-release FAIL: {error}")
        print("LEF-RELEASE FAIL")
        return 1

    print(f"LEF-RELEASE {'FAIL' if verdicts.failed else 'PASS'}")
    return 1 if verdicts.failed else 0


if __name__ == "__main__":
    sys.exit(main())
