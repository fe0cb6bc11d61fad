# =============================================================================
# fit.py  Layer resistance and capacitance fitted to an extraction
# =============================================================================
# python3 fit.py WIRES.tsv NETS.tsv LABEL [OUT.tcl]
#
# Generator of route_layer_rc in flow/bargello_fab_backend.tcl, from
# net_wires.py on the routed top and spef_nets.py on its sign-off SS.spef.
import sys, csv
import numpy as np

metals = ['M2', 'M3', 'M4', 'M5', 'M6', 'M7']
cuts = ['V1', 'V2', 'V3', 'V4', 'V5', 'V6']
platform = {  # setRC.tcl, kohm/um and fF/um
    'M2': (4.62311e-2, 1.84542e-1), 'M3': (3.63251e-2, 1.53955e-1),
    'M4': (2.03083e-2, 1.89434e-1), 'M5': (1.93005e-2, 1.71593e-1),
    'M6': (1.18619e-2, 1.76146e-1), 'M7': (1.25311e-2, 1.47030e-1),
}
platform_via = {'V1': 17.2, 'V2': 17.2, 'V3': 17.2, 'V4': 11.8, 'V5': 11.8, 'V6': 8.2}


def nnls(a, b, iterations=500):
    """Lawson and Hanson's active set method."""
    n = a.shape[1]
    x = np.zeros(n)
    passive = np.zeros(n, bool)
    w = a.T @ (b - a @ x)
    for _ in range(iterations):
        if passive.all() or w[~passive].max() <= 1e-12 * np.abs(w).max():
            break
        j = np.argmax(np.where(passive, -np.inf, w))
        passive[j] = True
        while True:
            z = np.zeros(n)
            z[passive] = np.linalg.lstsq(a[:, passive], b, rcond=None)[0]
            if (z[passive] > 0).all():
                x = z
                break
            bad = passive & (z <= 0)
            alpha = np.min(x[bad] / (x[bad] - z[bad]))
            x = x + alpha * (z - x)
            passive &= x > 1e-15
        w = a.T @ (b - a @ x)
    return x


def load(wires_path, spef_path):
    wires = {r['net'].replace('\\', ''): r for r in csv.DictReader(open(wires_path), delimiter='\t')}
    rows = []
    for r in csv.DictReader(open(spef_path), delimiter='\t'):
        w = wires.get(r['net'])
        if w is None or w['type'] != 'SIGNAL' or w['clock_pin'] == '1':
            continue
        lengths = [float(w[m]) for m in metals]
        if sum(lengths) <= 0:
            continue
        rows.append((r['net'], lengths, [int(w[c]) for c in cuts], float(w['M1']),
                     float(r['cap_pf']), float(r['res_ohm'])))
    return rows


def quality(a, x, b):
    predicted = a @ x
    relative = np.abs(predicted - b) / b
    return np.median(relative), np.percentile(relative, 90), predicted.sum() / b.sum()


def report(label, rows, long_only=None):
    names = [r[0] for r in rows]
    length = np.array([r[1] for r in rows])
    vias = np.array([r[2] for r in rows], float)
    cap = np.array([r[4] for r in rows])
    res = np.array([r[5] for r in rows])
    total = length.sum(1)
    print('##', label, 'nets', len(rows), 'total length um %.0f' % total.sum())
    print('M1 length on fitted nets um %.1f' % sum(r[3] for r in rows))
    results = {}
    for subset, mask in [('all', total > 0), ('long (>=50 um)', total >= 50)]:
        if mask.sum() < 20:
            continue
        a = length[mask]
        c = nnls(a, cap[mask] * 1e3)          # fF -> per um gives fF/um
        # capacitance: pF/um in setRC units; fit in fF so scale back
        c_pf = c * 1e-3
        rc = nnls(a, res[mask])                # ohm/um, wires only
        av = np.hstack([a, vias[mask]])
        rv = nnls(av, res[mask])               # ohm/um and ohm per via
        q_c = quality(a, c_pf, cap[mask])
        q_r = quality(a, rc, res[mask])
        q_rv = quality(av, rv, res[mask])
        print('subset %-15s nets %6d' % (subset, mask.sum()))
        print('  C fit: median rel err %.3f, p90 %.3f, sum ratio %.3f' % q_c)
        print('  R fit wires only: median rel err %.3f, p90 %.3f, sum ratio %.3f' % q_r)
        print('  R fit wires+vias: median rel err %.3f, p90 %.3f, sum ratio %.3f' % q_rv)
        # platform values on the same nets
        cp = np.array([platform[m][1] for m in metals]) * 1e-3   # pF/um
        rp = np.array([platform[m][0] for m in metals]) * 1e3    # ohm/um
        vp = np.array([platform_via[v] for v in cuts])
        print('  platform C: median rel err %.3f, p90 %.3f, sum ratio %.3f' % quality(a, cp, cap[mask]))
        print('  platform R (wires+vias): median rel err %.3f, p90 %.3f, sum ratio %.3f'
              % quality(av, np.concatenate([rp, vp]), res[mask]))
        print('  %-4s %12s %12s %12s %12s %12s %8s %8s' % ('layer', 'r_kohm/um', 'r+via', 'setRC_r', 'c_pF/um*1e3', 'setRC_c', 'r/plat', 'c/plat'))
        for i, m in enumerate(metals):
            print('  %-4s %12.5e %12.5e %12.5e %12.5e %12.5e %8.2f %8.2f' % (
                m, rc[i] * 1e-3, rv[i] * 1e-3, platform[m][0], c_pf[i], platform[m][1] * 1e-3,
                rv[i] * 1e-3 / platform[m][0], c_pf[i] / (platform[m][1] * 1e-3)))
        for i, v in enumerate(cuts):
            print('  %-4s via %8.2f ohm (platform %.1f)' % (v, rv[6 + i], platform_via[v]))
        results[subset] = (c_pf, rc, rv)
    return results


def write_tcl(path, c_pf, rv):
    with open(path, 'w') as out:
        out.write('set route_layer_rc {\n')
        for i, m in enumerate(metals):
            # setRC.tcl units: kohm/um and the library's capacitance unit (fF) per um
            out.write('  %s  %.5e  %.5e\n' % (m, rv[i] * 1e-3, c_pf[i] * 1e3))
        out.write('}\n')
        out.write('set route_via_rc {\n')
        for i, v in enumerate(cuts):
            out.write('  %s  %.5e\n' % (v, rv[6 + i] * 1e-3))
        out.write('}\n')


if __name__ == '__main__':
    if len(sys.argv) not in (4, 5):
        sys.exit("usage: python3 fit.py WIRES.tsv NETS.tsv LABEL [OUT.tcl]")
    rows = load(sys.argv[1], sys.argv[2])
    results = report(sys.argv[3], rows)
    if len(sys.argv) > 4:
        c_pf, rc, rv = results["all"]
        write_tcl(sys.argv[4], c_pf, rv)
