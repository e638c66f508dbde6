#!/usr/bin/env python3
# ============================================================================
# drop_port.py : copy of a flat netlist with one output port made a wire
# ============================================================================

import re, sys
src, dst, port = sys.argv[1], sys.argv[2], sys.argv[3]
t = open(src).read()
m = re.search(r'module\s+\w+\s*\((.*?)\);', t, re.S)
ports = [p.strip() for p in m.group(1).split(',')]
ports = [p for p in ports if p != port]
t = t[:m.start(1)] + ', '.join(ports) + t[m.end(1):]
t = re.sub(r'\boutput(\s*\[[^\]]*\])?\s+' + re.escape(port) + r'\s*;', lambda mm: 'wire' + (mm.group(1) or '') + ' ' + port + ';', t, count=1)
open(dst, 'w').write(t)
