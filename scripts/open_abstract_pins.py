#!/usr/bin/env python3
"""Obstructions of an abstract cleared off its pins."""

import argparse
import collections
import os
import re
import sys

RECT = re.compile(r'^(\s*RECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$')
LAYER = re.compile(r'^\s*LAYER\s+(\S+)\s*;')
BIN = 1000


def units(text, scale):
    return int(round(float(text) * scale))


def microns(value, scale):
    return ('%.4f' % (value / scale)).rstrip('0').rstrip('.')


def layer_rules(tech):
    pitches, spacings = {}, {}
    layer = None
    with open(tech) as lines:
        for line in lines:
            match = re.match(r'^\s*LAYER\s+(\S+)\s*$', line)
            if match:
                layer = match.group(1)
                continue
            match = re.match(r'^\s*(PITCH|SPACING)\s+([\d.]+)\s*;', line)
            if match and layer:
                rules = pitches if match.group(1) == 'PITCH' else spacings
                rules.setdefault(layer, float(match.group(2)))
            if re.match(r'^\s*END\s+', line):
                layer = None
    return pitches, spacings


def subtract(piece, cut):
    x1, y1, x2, y2 = piece
    a1, b1, a2, b2 = cut
    if a1 >= x2 or a2 <= x1 or b1 >= y2 or b2 <= y1:
        return [piece]
    left = [(x1, y1, a1, y2)] if a1 > x1 else []
    right = [(a2, y1, x2, y2)] if a2 < x2 else []
    low = [(max(x1, a1), y1, min(x2, a2), b1)] if b1 > y1 else []
    high = [(max(x1, a1), b2, min(x2, a2), y2)] if b2 < y2 else []
    return left + right + low + high


def bins(box):
    x1, y1, x2, y2 = box
    for bx in range(x1 // BIN, (x2 - 1) // BIN + 1):
        for by in range(y1 // BIN, (y2 - 1) // BIN + 1):
            yield bx, by


def obstructions(path, scale):
    shapes = collections.defaultdict(list)
    layer = None
    inside = False
    with open(path) as lines:
        for line in lines:
            if not inside:
                inside = line.split()[:1] == ['OBS']
                continue
            match = LAYER.match(line)
            if match:
                layer = match.group(1)
                continue
            match = RECT.match(line)
            if match:
                shapes[layer].append(tuple(units(value, scale) for value in match.groups()[1:]))
            elif line.split()[:1] == ['POLYGON']:
                sys.exit('%s: obstruction polygon on layer %s' % (path, layer))
    return shapes


def clip(box, window):
    x1, y1, x2, y2 = max(box[0], window[0]), max(box[1], window[1]), min(box[2], window[2]), min(box[3], window[3])
    return (x1, y1, x2, y2) if x1 < x2 and y1 < y2 else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('lef', help='abstract to rewrite in place')
    parser.add_argument('--tech', required=True, help='technology LEF, for the pitch and spacing of each layer')
    parser.add_argument('--exact', required=True, help='abstract of the same block written without growth')
    parser.add_argument('--band', type=float, default=1.0, help='width of the exact band along each edge, um')
    args = parser.parse_args()

    pitches, spacings = layer_rules(args.tech)
    with open(args.lef) as source:
        lines = source.read().split('\n')

    # Read the units, the outline and the pin shapes
    scale = 1000
    width = height = None
    pins = []
    section = None
    pin = use = layer = None
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == 'DATABASE' and len(words) > 2:
            scale = int(float(words[2]))
        elif words[0] == 'SIZE' and len(words) > 3:
            width, height = units(words[1], scale), units(words[3], scale)
        elif words[0] == 'PIN' and section is None:
            section, pin, use = 'pin', words[1], 'SIGNAL'
        elif words[0] == 'OBS':
            section = 'obs'
        elif words[0] == 'END' and section == 'pin' and len(words) > 1 and words[1] == pin:
            section = None
        elif words[0] == 'USE' and section == 'pin':
            use = words[1]
        elif LAYER.match(line):
            layer = LAYER.match(line).group(1)
        elif section == 'pin' and RECT.match(line):
            box = tuple(units(value, scale) for value in RECT.match(line).groups()[1:])
            pins.append((pin, use, layer, box))
    if width is None or not pins:
        sys.exit('%s: no macro outline or no pins' % args.lef)

    # Cut each signal pin out with the minimum spacing of its layer beside it, where a wire of the next
    # track may run, and one track pitch ahead of its inner end, the reach of the end-of-line keep-out.
    # Only the pin's own wire lies in that stretch ahead. Supply pins are cut out as they are.
    cuts = collections.defaultdict(lambda: collections.defaultdict(list))
    cleared = collections.Counter()
    for name, use, layer, box in pins:
        x1, y1, x2, y2 = box
        cut = box
        if use not in ('POWER', 'GROUND'):
            if layer not in pitches or layer not in spacings:
                sys.exit('%s: no pitch or spacing for layer %s of pin %s' % (args.tech, layer, name))
            ahead = int(round(pitches[layer] * scale))
            beside = int(round(spacings[layer] * scale))
            if x1 == 0 or x2 == width:
                cut = (x1 - ahead, y1 - beside, x2 + ahead, y2 + beside)
            else:
                cut = (x1 - beside, y1 - ahead, x2 + beside, y2 + ahead)
        cleared[layer] += 1
        for key in bins(cut):
            cuts[layer][key].append(cut)

    # Take the exact shapes in a band along each edge and the grown ones inside it, because grown
    # shapes merge the pin wires into one wide block at the end of every pin
    band = int(round(args.band * scale))
    strips = [(0, 0, band, height), (width - band, 0, width, height),
              (band, 0, width - band, band), (band, height - band, width - band, height)]
    exact = obstructions(args.exact, scale)
    grown = collections.OrderedDict()
    before = collections.Counter()
    head, tail = [], []
    part = head
    layer = None
    for line in lines:
        words = line.split()
        if part is head and words[:1] == ['OBS']:
            head.append(line)
            part = None
            continue
        if part is None:
            if words[:1] == ['END'] and len(words) == 1:
                part = tail
            elif LAYER.match(line):
                layer = LAYER.match(line).group(1)
                grown.setdefault(layer, [])
                continue
            elif RECT.match(line):
                grown[layer].append(tuple(units(value, scale) for value in RECT.match(line).groups()[1:]))
                before[layer] += 1
                continue
            elif words[:1] == ['POLYGON']:
                sys.exit('%s: obstruction polygon on layer %s' % (args.lef, layer))
            else:
                continue
        part.append(line)
    if part is not tail:
        sys.exit('%s: no complete OBS section' % args.lef)
    for layer in exact:
        grown.setdefault(layer, [])

    # Rewrite the obstructions without the cut-outs
    body = []
    after = collections.Counter()
    for layer, boxes in grown.items():
        pieces = []
        for box in boxes:
            parts = [box]
            for strip in strips:
                parts = [piece for part in parts for piece in subtract(part, strip)]
            pieces.extend(parts)
        for box in exact.get(layer, ()):
            pieces.extend(piece for piece in (clip(box, strip) for strip in strips) if piece)
        if layer in cuts:
            kept = []
            for box in pieces:
                parts = [box]
                for cut in sorted({cut for key in bins(box) for cut in cuts[layer].get(key, ())}):
                    parts = [piece for part in parts for piece in subtract(part, cut)]
                kept.extend(parts)
            pieces = kept
        if not pieces:
            continue
        body.append('    LAYER %s ;' % layer)
        body.extend('     RECT  %s ;' % ' '.join(microns(value, scale) for value in piece) for piece in pieces)
        after[layer] = len(pieces)
    output = head + body + tail

    temporary = args.lef + '.new'
    with open(temporary, 'w') as target:
        target.write('\n'.join(output))
    os.replace(temporary, args.lef)

    # Report the obstructions by layer
    print('pins cleared of obstructions: %s' % ', '.join('%s %d' % item for item in sorted(cleared.items())))
    for layer in sorted(before):
        print('  obstructions on %-6s %6d rectangles, %6d after' % (layer, before[layer], after[layer]))
    print('saved %s' % args.lef)


if __name__ == '__main__':
    main()
