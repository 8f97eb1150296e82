#!/usr/bin/env python3
# Sweep case generator

# The expected results are built by construction, and the bench's model checks them again.
import sys

def h(v, w=5):
    return format(v, '0%dx' % w)

def nonlocal_label(row, i):
    # upper field ((i+1) << 8 | row) is never 000
    return ((i + 1) << 16) | (row << 8) | (0x10 + i)

class Flows:
    """Four lists a policy, chosen by selector 0, 16, 32, 48"""
    def __init__(self, color_base, endpoint):
        self.color_base = color_base
        self.endpoint = endpoint
        self.index = 0
    def policies(self, lists, out, first_set):
        picks = {}
        for n in range(0, len(lists), 4):
            group = lists[n:n + 4]
            while len(group) < 4:
                group.append(group[-1])
            set_ = first_set + n // 4
            color = self.color_base | set_
            out.append('policy 0 %08x %06x  1 3 %02x 16 %02x 16 %02x 16 %02x 0  0 0 00 0 00 0 00 0 00 0'
                       % (color, self.endpoint, *group))
            out.append('key 0 %08x %06x 1' % (color, self.endpoint))
            out.append('key 1 %08x %06x 0' % (color, self.endpoint))
            for e, row in enumerate(lists[n:n + 4]):
                picks[row] = (color, e * 16)
        return picks

def list_line(row, count, labels):
    return ('list %02x %d %s' % (row, count, ' '.join(h(x) for x in labels))).rstrip()

def send_line(color, endpoint, hash_, status, labels):
    if status == 'push':
        return 'send %08x %06x %04x push %d %s' % (color, endpoint, hash_, len(labels), ' '.join(h(x) for x in labels))
    return 'send %08x %06x %04x %s 0' % (color, endpoint, hash_, status)

def range_edges():
    out = []
    out.append('# Local range at and past the count (format in policy_match.txt)')
    out.append('')
    out.append('# With BASE 000 every zero position past the count looks like a local label.')
    out.append('# A compare that reaches past the count splices nested row 00.')
    out.append('case range_edge_rows')
    out.append('pipe all')
    out.append('bsid 000 1')
    out.append('control 1')
    out.append('nested 00 2 77701 77702')
    out.append('nested 02 1 00003')
    out.append('nested 03 1 0c0c3')
    out.append('end')
    out.append('')
    flows = Flows(0x70000000, 0x000070)

    # Stale positions: counts 0 to 11, no local label below the count
    rows = list(range(0x70, 0x7c))
    out.append('case zeros_past_count_not_local')
    out.append('pipe all')
    lists = {}
    for c, row in enumerate(rows):
        labels = [nonlocal_label(row, i) for i in range(c)]
        lists[row] = labels
        out.append(list_line(row, c, labels))
    picks = flows.policies(rows, out, 0xd0)
    for row in rows:
        color, sel = picks[row]
        out.append(send_line(color, 0x70, sel, 'push', lists[row]).rstrip())
    out.append('end')
    out.append('')

    # Last position below the count local in stage 1, its nested label local in stage 2
    rows = list(range(0x81, 0x8d))
    out.append('case local_at_last_position')
    out.append('pipe all')
    out.append('# stage 1 splices 00002 into 00003, stage 2 splices 00003 into 0c0c3')
    expect = {}
    for c, row in zip(range(1, 13), rows):
        labels = [nonlocal_label(row, i) for i in range(c - 1)] + [0x00002]
        expect[row] = labels[:-1] + [0x0c0c3]
        out.append(list_line(row, c, labels))
    picks = flows.policies(rows, out, 0xd4)
    for row in rows:
        color, sel = picks[row]
        out.append(send_line(color, 0x70, sel, 'push', expect[row]))
    out.append('end')
    return out

def splice_sweep():
    out = []
    out.append('# Splice positions in both stages (format in policy_match.txt)')
    out.append('')
    out.append('# Offsets a5 and 5a have complementary bits, so a wrong address bit at any')
    out.append('# position reads another row.')
    out.append('case sweep_rows')
    out.append('pipe all')
    out.append('bsid 000 1')
    out.append('control 1')
    out.append('nested 00 2 77701 77702')
    out.append('nested a5 1 3a5a5')
    out.append('nested 5a 1 c5a5a')
    out.append('nested 40 1 00050')
    out.append('nested 41 1 00051')
    out.append('nested 42 1 00060')
    out.append('nested 43 1 00061')
    nested = {
        0xa5: [0x3a5a5], 0x5a: [0xc5a5a],
        0x50: [0xa5a5a, 0x5a5a5, 0xc3c3c, 0x3c3c3, 0x0f0f0],
        0x51: [0x5a5a5, 0xa5a5a, 0x3c3c3, 0xc3c3c, 0xf0f0f],
        0x60: [0xf0f0f, 0x0f0f0, 0x96969, 0x69696, 0x0ff00, 0x01055],
        0x61: [0x0f0f0, 0xf0f0f, 0x69696, 0x96969, 0xf00ff, 0xfefaa],
    }
    for r in (0x50, 0x51, 0x60, 0x61):
        out.append('nested %02x %d %s' % (r, len(nested[r]), ' '.join(h(x) for x in nested[r])))
    out.append('end')
    out.append('')
    flows = Flows(0x78000000, 0x000078)

    # First local label at every position, a second one two places later, count 12
    for sweep, base_row, first_set in ((1, 0x90, 0x10), (2, 0xa0, 0x14)):
        rows = list(range(base_row, base_row + 12))
        out.append('case first_local_sweep_%d' % sweep)
        out.append('pipe all')
        expect = {}
        for p, row in enumerate(rows):
            odd = (p % 2 == 1) == (sweep == 1)
            first = 0xa5 if odd else 0x5a
            second = 0x5a if odd else 0xa5
            labels = [nonlocal_label(row, i) for i in range(12)]
            result = list(labels)
            labels[p] = first
            result[p] = nested[first][0]
            if p + 2 < 12:
                labels[p + 2] = second
                result[p + 2] = nested[second][0]
            expect[row] = result
            out.append(list_line(row, 12, labels))
        picks = flows.policies(rows, out, first_set)
        for row in rows:
            color, sel = picks[row]
            out.append(send_line(color, 0x78, sel, 'push', expect[row]))
        out.append('end')
        out.append('')

    # Stage 2 splices five or six labels at every position it can reach
    cases = []
    for i in range(8):
        cases.append((0xb0 + i, 8, i, 0x41 if i % 2 == 0 else 0x40))
    for i in range(7):
        cases.append((0xc0 + i, 7, i, 0x42 if i % 2 == 0 else 0x43))
    pointer = {0x40: 0x50, 0x41: 0x51, 0x42: 0x60, 0x43: 0x61}
    out.append('case stage_two_long_splices')
    out.append('pipe all')
    out.append('# stage 1 turns 0004x into 0005x or 0006x, stage 2 splices five or six labels there')
    expect = {}
    rows = []
    for row, count, i, offset in cases:
        labels = [nonlocal_label(row, k) for k in range(count)]
        labels[i] = offset
        n = nested[pointer[offset]]
        expect[row] = labels[:i] + n + labels[i + 1:]
        assert len(expect[row]) == 12
        rows.append(row)
        out.append(list_line(row, count, labels))
    picks = flows.policies(rows, out, 0x18)
    for row in rows:
        color, sel = picks[row]
        out.append(send_line(color, 0x78, sel, 'push', expect[row]))
    out.append('end')
    out.append('')

    # Result check: a local label in stage 2's nested list, base with bit 4 set
    out.append('case nested_local_after_stage_two')
    out.append('pipe all')
    out.append('bsid 3d7 1')
    out.append('nested 44 1 3d745')
    out.append('nested 45 6 11111 22222 33333 44444 55555 3d746')
    out.append('nested 46 1 3d747')
    out.append('nested 47 6 11111 22222 33333 44444 55555 3c746')
    out.append('list d0 2 3d744 12345')
    out.append('list d1 2 3d746 12345')
    picks = flows.policies([0xd0, 0xd1], out, 0x1c)
    color, sel = picks[0xd0]
    out.append(send_line(color, 0x78, sel, 'nesting', []))
    color, sel = picks[0xd1]
    out.append(send_line(color, 0x78, sel, 'push', [0x11111, 0x22222, 0x33333, 0x44444, 0x55555, 0x3c746, 0x12345]))
    out.append('end')
    return out

# Write both case files, each marked as generated
NOTE = '# Generated by tests/gen_cases.py: change the generator, not this file'
folder = sys.argv[1] if len(sys.argv) > 1 else 'tests/cases'
for name, lines in (('range_edges.txt', range_edges()), ('splice_sweep.txt', splice_sweep())):
    open(folder + '/' + name, 'w').write('\n'.join([NOTE] + lines) + '\n')
    print('gen_cases: wrote', folder + '/' + name)
