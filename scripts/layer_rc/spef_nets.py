# =============================================================================
# spef_nets.py  Capacitance and resistance of each SPEF net
# =============================================================================
# python3 spef_nets.py FILE.spef OUT.tsv
import sys

def unescape(name):
    return name.replace('\\', '')

if len(sys.argv) != 3:
    sys.exit("usage: python3 spef_nets.py FILE.spef OUT.tsv")
names = {}
out = open(sys.argv[2], 'w')
out.write('net\tcap_pf\tground_pf\tcoupling_pf\tres_ohm\tresistors\n')
section = None
net = None
with open(sys.argv[1]) as spef:
    for line in spef:
        if line.startswith('*NAME_MAP'):
            section = 'map'
            continue
        if section == 'map':
            if line.startswith('*') and ' ' in line and line[1].isdigit():
                key, value = line.split(None, 1)
                names[key] = unescape(value.strip())
                continue
            if line.strip() == '':
                continue
            section = None
        if line.startswith('*D_NET'):
            _, key, total = line.split()
            net = [names.get(key, unescape(key)), float(total), 0.0, 0.0, 0.0, 0]
            section = None
        elif net is None:
            continue
        elif line.startswith('*CAP'):
            section = 'cap'
        elif line.startswith('*RES'):
            section = 'res'
        elif line.startswith('*CONN'):
            section = 'conn'
        elif line.startswith('*END'):
            out.write('%s\t%.6e\t%.6e\t%.6e\t%.4f\t%d\n' % tuple(net))
            net = None
            section = None
        elif section == 'cap':
            fields = line.split()
            if len(fields) == 3:
                net[2] += float(fields[2])
            elif len(fields) == 4:
                net[3] += float(fields[3])
        elif section == 'res':
            fields = line.split()
            if len(fields) == 4:
                net[4] += float(fields[3])
                net[5] += 1
out.close()
