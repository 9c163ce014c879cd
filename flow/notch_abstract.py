import argparse
import re
import sys

DEPTH = 0.12          # um from the edge
SIDE = 0.048          # um on either side of the pin
WIRE = 0.012          # half width of an M5 wire
SPACING = 0.024       # M5 spacing


def pin_rects(lef):
    pins = []
    for match in re.finditer(r'\n  PIN (\S+)(.*?)\n    END \1|\n  PIN (\S+)(.*?)\n  END \3', lef, re.S):
        name = match.group(1) or match.group(3)
        body = match.group(2) or match.group(4)
        if name in ('VDD', 'VSS'):
            continue
        layer = None
        for line in body.split('\n'):
            found = re.match(r'\s*LAYER (\S+) ;', line)
            if found:
                layer = found.group(1)
                continue
            found = re.match(r'\s*RECT\s+(\S+) (\S+) (\S+) (\S+)', line)
            if found and layer == 'M5':
                pins.append((name,) + tuple(float(value) for value in found.groups()))
    return pins


def foreign_wires(def_path):
    """M5 segments of the block's nets, with the pins each net reaches: (x1, x2, y1, y2, pins)."""
    segments = []
    in_nets = False
    pins = set()
    rows = []
    for line in open(def_path):
        text = line.strip()
        if text.startswith('NETS '):
            in_nets = True
            continue
        if not in_nets:
            continue
        if text.startswith('END NETS'):
            break
        if text.startswith('- '):
            for row in rows:
                segments.append(row + (frozenset(pins),))
            rows = []
            pins = set()
        pins.update(name.replace('\\', '') for name in re.findall(r'\( PIN (\S+) \)', text))
        found = re.search(r'(?:ROUTED|NEW) M5 (?:\S+ )?\( (-?\d+) (-?\d+)(?: -?\d+)? \)(?: \( (\S+) (\S+)(?: -?\d+)? \))?', text)
        if found:
            x1, y1 = int(found.group(1)), int(found.group(2))
            x2 = x1 if found.group(3) in (None, '*') else int(found.group(3))
            y2 = y1 if found.group(4) in (None, '*') else int(found.group(4))
            rows.append((min(x1, x2) / 1000, max(x1, x2) / 1000, min(y1, y2) / 1000, max(y1, y2) / 1000))
    for row in rows:
        segments.append(row + (frozenset(pins),))
    return segments


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--lef', required=True)
    parser.add_argument('--def', dest='def_path', required=True)
    arguments = parser.parse_args()

    lef = open(arguments.lef).read()
    size = re.search(r'\n  SIZE (\S+) BY (\S+) ;', lef)
    if not size:
        sys.exit('notch: no SIZE in %s' % arguments.lef)
    height = float(size.group(2))
    notches = []
    for name, x1, y1, x2, y2 in pin_rects(lef):
        if y1 <= 1e-6:
            notches.append([name, x1 - SIDE, x2 + SIDE, 'low'])
        elif y2 >= height - 1e-6:
            notches.append([name, x1 - SIDE, x2 + SIDE, 'high'])
    if not notches:
        sys.exit('notch: no M5 pin on a long edge in %s' % arguments.lef)

    # The blockage covers the pins, which end 0.084 um inside the edge, and the top's router ends
    # its wire on such a pin a few nanometres further in, which reads as a short with the
    # blockage. So a notch as deep as the pin and a little more, and as wide as the pin and a
    # spacing on either side, opens in front of every pin that no other net's M5 wire comes near.
    segments = foreign_wires(arguments.def_path)
    if not segments:
        sys.exit('notch: no M5 wiring read from %s' % arguments.def_path)
    reach = WIRE + SPACING
    kept = []
    for notch in notches:
        name, low, high, side = notch
        clash = False
        for x1, x2, y1, y2, pins in segments:
            if name in pins or x2 + reach < low or x1 - reach > high:
                continue
            if (side == 'low' and y1 - reach < DEPTH) or (side == 'high' and y2 + reach > height - DEPTH):
                clash = True
                break
        if not clash:
            kept.append(notch)

    # M5 blockage in a middle band and two edge bands, the notches left out
    lines = lef.split('\n')
    out = []
    layer = None
    in_obstruction = False
    done = 0
    for line in lines:
        if re.match(r'^\s*OBS\s*$', line):
            in_obstruction = True
        elif in_obstruction and re.match(r'^\s*LAYER (\S+) ;', line):
            layer = re.match(r'^\s*LAYER (\S+) ;', line).group(1)
        elif in_obstruction and layer == 'M5':
            found = re.match(r'^(\s*RECT\s+)(\S+) (\S+) (\S+) (\S+)( ;.*)$', line)
            if found:
                lead, tail = found.group(1), found.group(6)
                x1, y1, x2, y2 = (float(value) for value in found.group(2, 3, 4, 5))
                rect = lambda a, b, c, d: '%s%.3f %.3f %.3f %.3f%s' % (lead, a, b, c, d, tail)
                out.append(rect(x1, DEPTH, x2, height - DEPTH))
                for side, band_low, band_high in (('low', y1, DEPTH), ('high', height - DEPTH, y2)):
                    start = x1
                    for _, low, high, _ in sorted((n for n in kept if n[3] == side), key=lambda n: n[1]):
                        if low > start:
                            out.append(rect(start, band_low, low, band_high))
                        start = max(start, high)
                    if start < x2:
                        out.append(rect(start, band_low, x2, band_high))
                done += 1
                continue
        elif re.match(r'^\s*END\s*$', line):
            in_obstruction = False
        out.append(line)
    if done != 1:
        sys.exit('notch: expected one M5 blockage rectangle, found %d' % done)
    open(arguments.lef, 'w').write('\n'.join(out))
    print('notch: M5 blockage opened in front of %d of %d M5 edge pins; %d kept closed beside other nets' %
          (len(kept), len(notches), len(notches) - len(kept)))


if __name__ == '__main__':
    main()
