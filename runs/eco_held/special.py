import re
import sys

source, touched_file, out, margin = sys.argv[1:5]
margin = int(margin)
lefs = sys.argv[5:]
touched = set(line.strip() for line in open(touched_file) if line.strip())
width = {'M1': 18, 'M2': 18, 'M3': 18, 'M4': 24, 'M5': 24, 'M6': 32, 'M7': 32}
bottom = {'VIA12': 'M1', 'VIA23': 'M2', 'VIA34': 'M3', 'VIA45': 'M4', 'VIA56': 'M5', 'VIA67': 'M6'}
top = {'VIA12': 'M2', 'VIA23': 'M3', 'VIA34': 'M4', 'VIA45': 'M5', 'VIA56': 'M6', 'VIA67': 'M7'}

lines = open(source).read().split('\n')
start = next(i for i, l in enumerate(lines) if l.startswith('NETS '))
end = next(i for i, l in enumerate(lines) if l == 'END NETS')
sstart = next(i for i, l in enumerate(lines) if l.startswith('SPECIALNETS '))
send = next(i for i, l in enumerate(lines) if l == 'END SPECIALNETS')

nets = []
current = []
for line in lines[start + 1:end]:
    current.append(line)
    if line.rstrip().endswith(';'):
        nets.append(current)
        current = []
assert not current


size = {}
pin_rects = {}
for lef in lefs:
    master = None
    pin = None
    for line in open(lef):
        words = line.split()
        if words[:1] == ['MACRO']:
            master = words[1]
        elif words[:1] == ['SIZE'] and master:
            size[master] = (round(float(words[1]) * 1000), round(float(words[3]) * 1000))
        elif words[:1] == ['PIN'] and master:
            pin = words[1]
        elif words[:1] == ['END'] and len(words) > 1 and words[1] == pin:
            pin = None
        elif words[:1] == ['RECT'] and pin:
            pin_rects.setdefault((master, pin), []).append([round(float(v) * 1000) for v in words[1:5]])
cstart = next(i for i, l in enumerate(lines) if l.startswith('COMPONENTS '))
box = {}
for line in lines[cstart + 1:]:
    if line == 'END COMPONENTS':
        break
    m = re.match(r'\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED|LOCKED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)', line)
    if m:
        w, h = size[m.group(2)]
        if m.group(5) in ('E', 'W', 'FE', 'FW'):
            w, h = h, w
        x, y = int(m.group(3)), int(m.group(4))
        box[m.group(1)] = (x, y, x + w, y + h, m.group(2), m.group(5), w, h)

def pins(text):
    return re.findall(r'\( (\S+) (\S+) \)', text.split('+', 1)[0])

routed_pins = set()
for net in nets:
    text = ' '.join(l.strip() for l in net)
    name = text.split()[1]
    if name in touched or '+ ROUTED' not in text:
        for inst, pin in pins(text):
            if inst != 'PIN':
                routed_pins.add((inst, pin.replace('\\', '')))
areas = []
for inst, pin in routed_pins:
    x, y, _, _, master, orient, w, h = box[inst.replace('\\', '')] if inst.replace('\\', '') in box else box[inst]
    for rx1, ry1, rx2, ry2 in pin_rects.get((master, pin), []):
        if orient in ('FS', 'S'):
            ry1, ry2 = h - ry2, h - ry1
        if orient in ('FN', 'S'):
            rx1, rx2 = w - rx2, w - rx1
        areas.append((x + rx1, y + ry1, x + rx2, y + ry2))
grid = {}
step = 5000
for x1, y1, x2, y2 in areas:
    x1 -= margin; y1 -= margin; x2 += margin; y2 += margin
    for gx in range(x1 // step, x2 // step + 1):
        for gy in range(y1 // step, y2 // step + 1):
            grid.setdefault((gx, gy), []).append((x1, y1, x2, y2))

def near(x1, y1, x2, y2):
    for gx in range(x1 // step, x2 // step + 1):
        for gy in range(y1 // step, y2 // step + 1):
            for bx1, by1, bx2, by2 in grid.get((gx, gy), []):
                if x1 < bx2 and bx1 < x2 and y1 < by2 and by1 < y2:
                    return True
    return False


def shapes(statements):
    rects = []
    vias = []
    for statement in statements:
        tokens = statement.replace('(', ' ( ').replace(')', ' ) ').split()
        position = 0
        layer = tokens[position]
        position += 1
        previous = None
        while position < len(tokens):
            token = tokens[position]
            if token == 'TAPER':
                position += 1
            elif token == '(':
                close = tokens.index(')', position)
                values = tokens[position + 1:close]
                x = previous[0] if values[0] == '*' else int(values[0])
                y = previous[1] if values[1] == '*' else int(values[1])
                extension = int(values[2]) if len(values) > 2 else width[layer] // 2
                point = (x, y, extension)
                if previous is not None:
                    half = width[layer] // 2
                    x1, y1, e1 = previous
                    x2, y2, e2 = point
                    if y1 == y2:
                        low, high = (x1, e1), (x2, e2)
                        if x1 > x2:
                            low, high = high, low
                        rects.append((layer, low[0] - low[1], y1 - half, high[0] + high[1], y1 + half))
                    elif x1 == x2:
                        low, high = (y1, e1), (y2, e2)
                        if y1 > y2:
                            low, high = high, low
                        rects.append((layer, x1 - half, low[0] - low[1], x1 + half, high[0] + high[1]))
                    else:
                        raise ValueError(statement)
                previous = point
                position = close + 1
            elif token == 'RECT':
                close = tokens.index(')', position)
                dx1, dy1, dx2, dy2 = map(int, tokens[position + 2:close])
                rects.append((layer, previous[0] + dx1, previous[1] + dy1, previous[0] + dx2, previous[1] + dy2))
                position = close + 1
            elif token in bottom:
                vias.append((token, previous[0], previous[1]))
                layer = top[token]
                position += 1
            else:
                raise ValueError(f'{token} in {statement}')
    return rects, vias


kept = []
special = []
freed = []
held = {}
for net in nets:
    text = ' '.join(l.strip() for l in net)
    name = text.split()[1]
    if name in touched or '+ ROUTED' not in text:
        continue
    header, routing = text.split('+ ROUTED', 1)
    statements = [s.strip() for s in routing.rstrip(' ;').split(' NEW ')]
    held[name] = (header, shapes(statements))

m2grid = {}
for name, (header, (rects, vias)) in held.items():
    boxes = [(x1, y1, x2, y2) for layer, x1, y1, x2, y2 in rects if layer == 'M2']
    boxes += [(x - 14, y - 9, x + 14, y + 9) for via, x, y in vias if via in ('VIA12', 'VIA23')]
    for x1, y1, x2, y2 in boxes:
        for gx in range(x1 // step, x2 // step + 1):
            for gy in range(y1 // step, y2 // step + 1):
                m2grid.setdefault((gx, gy), []).append((x1, y1, x2, y2, name))

def blockers(x, y):
    found = set()
    bx1, by1, bx2, by2 = x - 32, y - 27, x + 32, y + 27
    for gx in range(bx1 // step, bx2 // step + 1):
        for gy in range(by1 // step, by2 // step + 1):
            for x1, y1, x2, y2, name in m2grid.get((gx, gy), []):
                if x1 < bx2 and bx1 < x2 and y1 < by2 and by1 < y2:
                    found.add(name)
    return found

m2_tracks = sorted({offset + 270 * k for offset in (45, 81, 117, 153, 189, 225, 270) for k in range(321)})
import bisect
shut = 0
free_set = set()
for px1, py1, px2, py2 in areas:
    xs = {(px1 + px2) // 2} | {9 + 36 * k for k in range((px1 - 9) // 36, (px2 - 9) // 36 + 2) if px1 <= 9 + 36 * k <= px2}
    low = bisect.bisect_left(m2_tracks, py1 - 9)
    high = bisect.bisect_right(m2_tracks, py2 + 9)
    ys = set(m2_tracks[low:high]) | {(py1 + py2) // 2}
    all_blocked = True
    block_names = set()
    for x in xs:
        for y in ys:
            found = blockers(x, y)
            if not found:
                all_blocked = False
            block_names |= found
    if all_blocked:
        shut += 1
        free_set |= block_names

import os
marker_files = os.environ.get('MARKERS', '').split()
radius = int(os.environ.get('RADIUS', '1000'))
marker_freed = set()
for marker_file in marker_files:
    boxes = []
    for line in open(marker_file):
        m = re.search(r'bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)', line)
        if m:
            x1, y1, x2, y2 = (round(float(v) * 1000) for v in m.groups())
            boxes.append((x1 - radius, y1 - radius, x2 + radius, y2 + radius))
    for name, (header, (rects, vias)) in held.items():
        shapes_all = [(x1, y1, x2, y2) for layer, x1, y1, x2, y2 in rects] + [(x - 20, y - 20, x + 20, y + 20) for via, x, y in vias]
        if any(a1 < b2 and b1 < a2 and c1 < d2 and d1 < c2 for a1, c1, a2, c2 in shapes_all for b1, d1, b2, d2 in boxes):
            marker_freed.add(name)
print(f'special: {len(marker_freed)} held nets within {radius} nm of the markers freed')
free_set |= marker_freed

for net in nets:
    text = ' '.join(l.strip() for l in net)
    name = text.split()[1]
    if name not in held or name in free_set:
        kept.append(net)
        if name in free_set:
            freed.append(name)
        continue
    header, (rects, vias) = held[name]
    header = header.replace('+ NONDEFAULTRULE CTS_NDR_0', '').rstrip()
    entry = [f'    {header}']
    for layer, x1, y1, x2, y2 in rects:
        entry.append(f'      + RECT {layer} ( {x1} {y1} ) ( {x2} {y2} )')
    first = True
    for via, x, y in vias:
        keyword = '+ ROUTED' if first else 'NEW'
        first = False
        entry.append(f'      {keyword} {bottom[via]} 0 ( {x} {y} ) {via}')
    entry[-1] += ' ;'
    special.append(entry)
print(f'special: {len(areas)} pin shapes to reach, {shut} shut in by held M2')

output = lines[:sstart]
count = int(lines[sstart].split()[1])
output.append(f'SPECIALNETS {count + len(special)} ;')
output.extend(lines[sstart + 1:send])
for entry in special:
    output.extend(entry)
output.extend(lines[send:start])
output.append(f'NETS {len(kept)} ;')
for net in kept:
    output.extend(net)
output.extend(lines[end:])
open(out, 'w').write('\n'.join(output))
print(f'special: {len(special)} nets held as special wiring, {len(kept)} left to route, {len(freed)} untouched nets freed near the routed cells')
open(out + '.freed', 'w').write('\n'.join(freed) + '\n')
