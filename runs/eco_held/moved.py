import sys
def routes(path, names):
    out = {}
    lines = open(path).read().split('\n')
    s = next(i for i, l in enumerate(lines) if l.startswith('NETS '))
    cur = []
    for l in lines[s + 1:]:
        if l == 'END NETS':
            break
        cur.append(l.strip())
        if l.rstrip().endswith(';'):
            text = ' '.join(cur)
            cur = []
            name = text.split()[1]
            if name in names:
                r = text.split('+ ROUTED', 1)[1].rstrip(' ;') if '+ ROUTED' in text else ''
                out[name] = set(x.strip() for x in r.split(' NEW '))
    return out
freed = set(open(sys.argv[3]).read().split())
a = routes(sys.argv[1], freed)
b = routes(sys.argv[2], freed)
moved = [n for n in freed if a.get(n) != b.get(n)]
print(f'moved {len(moved)} of {len(freed)} freed untouched nets')
open(sys.argv[4], 'w').write('\n'.join(sorted(moved)) + '\n')
