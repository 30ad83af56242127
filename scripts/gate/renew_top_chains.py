# Renews the slice part of the top's chain table from the slice's own table, for a top
# restitched against an earlier slice: python3 renew_top_chains.py TOP_TABLE SLICE_TABLE
import sys, collections
top, slice_table = sys.argv[1], sys.argv[2]
slice_chains = collections.defaultdict(list)
for line in open(slice_table).read().splitlines()[1:]:
    chain, position, name = line.split('\t')
    slice_chains[int(chain)].append(name)
rows = collections.defaultdict(list)
lines = open(top).read().splitlines()
for line in lines[1:]:
    chain, position, name = line.split('\t')
    rows[int(chain)].append(name)
out = [lines[0]]
for chain in sorted(rows):
    names = rows[chain]
    if chain < 40:
        prefix = f"u_slice{chain // 10}/"
        old = [n for n in names if n.startswith(prefix)]
        rest = [n for n in names if not n.startswith(prefix)]
        assert names[:len(old)] == old, chain
        new = [prefix + n for n in slice_chains[chain % 10]]
        assert len(new) == len(old), (chain, len(new), len(old))
        names = new + rest
    for position, name in enumerate(names):
        out.append(f"{chain}\t{position}\t{name}")
open(top, 'w').write('\n'.join(out) + '\n')
print("top chain table renewed from", slice_table)
