#!/usr/bin/env python3
import chains

# CANDIDATE CHAINS
# Small netlists with the routed loads of r09 (wire capacitance from report_net), timed per corner.
short = lambda s: s.replace("_ASAP7_75t", "")
S = "_ASAP7_75t_"
picks = [
 ("now", dict(pb="BUFx6f"+S+"SL", icg="ICGx2"+S+"SL", kind="or3", mux=["OR3x2"+S+"SL"])),
 ("C1", dict(pb="BUFx6f"+S+"SL", icg="ICGx2"+S+"SL", kind="nor3_inv", mux=["NOR3x1"+S+"R", "INVx2"+S+"SL"], pin="A")),
 ("C2", dict(pb="BUFx6f"+S+"SL", icg="ICGx2p67DC"+S+"SL", kind="nor3_inv", mux=["NOR3x1"+S+"R", "INVx2"+S+"SL"], pin="A")),
 ("C3", dict(pb="BUFx6f"+S+"SL", icg="ICGx3"+S+"SL", kind="nor3_inv", mux=["NOR3x2"+S+"R", "INVx4"+S+"SL"], pin="A")),
 ("C4", dict(pb="BUFx6f"+S+"SL", icg="ICGx3"+S+"SL", kind="nor3_inv", mux=["NOR3x2"+S+"SL", "INVx4"+S+"SL"], pin="A")),
 ("C5", dict(pb="BUFx6f"+S+"SL", icg="ICGx3"+S+"SL", kind="inv_nand3", mux=["INVx4"+S+"SL", "NAND3x2"+S+"SL"], pin="A")),
 ("C1 lp leg (pin B)", dict(pb="BUFx6f"+S+"SL", icg="ICGx2"+S+"SL", kind="nor3_inv", mux=["NOR3x1"+S+"R", "INVx2"+S+"SL"], pin="B")),
 ("OR3x1_SL", dict(pb="BUFx6f"+S+"SL", icg="ICGx2"+S+"SL", kind="or3", mux=["OR3x1"+S+"SL"])),
]
t = chains.run([c for _, c in picks], "final")
base = t[0]
for (name, _), r in zip(picks, t):
    print(f"{name}: {short(r['pb'])} / {short(r['icg'])} / {' + '.join(short(m) for m in r['mux'])}")
    for c in ("SS", "TT", "FF"):
        x = r[c]
        print(f"   {c}: port->mux out rise {x['rise']:6.2f} fall {x['fall']:6.2f}  F-R {x['dist']:+6.2f}  high {x['high']:7.2f}  low {x['low']:7.2f}"
              f"  | mux-out rise vs now {x['rise']-base[c]['rise']:+5.1f}, root-out rise vs now {x['root_rise']-base[c]['root_rise']:+5.1f}")
    s = r["SS"]["stages"]; prev = (0, 0); parts = []
    for k in ("port_buffer", "icg", "mux_first", "mux", "root"):
        if k in s:
            a = s[k]; parts.append(f"{k} {a[0]-prev[0]:.1f}/{a[1]-prev[1]:.1f} ({(a[1]-prev[1])-(a[0]-prev[0]):+.2f})"); prev = a[:2]
    print("   SS stages rise/fall (F-R): " + ", ".join(parts))
