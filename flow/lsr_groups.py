#!/usr/bin/env python3
# =============================================================================
# lsr_groups.py : Distance of each flop from its logic, by the size of its
# clock and LSR group, in a placed or routed nextpnr netlist
# =============================================================================
# usage: lsr_groups.py PLACED.json
# A flop's distance is the Manhattan distance in tiles from its site to the
# median site of the cells on its data nets of at most 20 pins (clock, LSR
# and CE excluded). Used for the record of run 12.
import collections
import json
import re
import sys

if len(sys.argv) != 2:
    sys.exit("usage: lsr_groups.py PLACED.json")
d=json.load(open(sys.argv[1]))
m=[v for v in d['modules'].values() if v.get('attributes',{}).get('top')][0]
cells=m['cells']
def xy(b):
    g=re.match(r'X(\d+)/Y(\d+)/',b); return int(g[1]),int(g[2])
loc={n:xy(c['attributes']['NEXTPNR_BEL']) for n,c in cells.items() if 'NEXTPNR_BEL' in c['attributes']}
users=collections.defaultdict(list)
for n,c in cells.items():
    for p,bs in c['connections'].items():
        for b in bs:
            if isinstance(b,int): users[b].append(n)
groups=collections.defaultdict(list)
for n,c in cells.items():
    if c['type']!='TRELLIS_FF': continue
    L=c['connections'].get('LSR',[]); C=c['connections'].get('CLK',[])
    groups[(C[0] if C else None, L[0] if L else None)].append(n)
def dist(n):
    c=cells[n]; pts=[]
    for p,bs in c['connections'].items():
        if p in ('CLK','LSR','CE'): continue
        for b in bs:
            if isinstance(b,int) and len(users[b])<=20:
                pts+= [loc[o] for o in users[b] if o!=n and o in loc]
    if not pts: return None
    xs=sorted(p[0] for p in pts); ys=sorted(p[1] for p in pts)
    x,y=loc[n]; return abs(x-xs[len(xs)//2])+abs(y-ys[len(ys)//2])
buckets=collections.defaultdict(list)
for (C,L),ffs in groups.items():
    size=len(ffs)
    b='none' if L is None else ('1' if size==1 else '2-4' if size<=4 else '5-8' if size<=8 else '9-16' if size<=16 else '17-64' if size<=64 else '>64')
    for f in ffs:
        dd=dist(f)
        if dd is not None: buckets[b].append(dd)
print('LSR group size, flops, median and 90th percentile distance, flops over 20 tiles away')
for b in ['none','1','2-4','5-8','9-16','17-64','>64']:
    v=sorted(buckets[b]); 
    if not v: continue
    print(f"{b:6} FFs {len(v):6}  median {v[len(v)//2]:3}  p90 {v[9*len(v)//10]:3}  >20 tiles {sum(1 for x in v if x>20)}")
