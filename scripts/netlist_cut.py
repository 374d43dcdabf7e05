#!/usr/bin/env python3
# Usage: scripts/netlist_cut.py NETLIST.v OUT.v
# Cuts every flop, clock gate and macro of a marimba_htll netlist into ports named after the
# instance, so that two netlists with the same registers compare as combinational logic.
import re
import sys

text = open(sys.argv[1]).read()
instance = re.compile(r'^\s+(DFF\w+|ICG\w+|fake\w+)\s+(\\\S+|\w+)\s+\((.*?)\n\s+\);\n', re.S | re.M)
pin = re.compile(r'\.(\w+)\(((?:[^()]|\([^()]*\))*)\)', re.S)
outputs = {'QN', 'Q', 'GCLK', 'rd_out'}
ports = []
declarations = []


def cut(match):
    name = re.sub(r'\W', '_', match.group(2).lstrip('\\'))
    for port, expression in pin.findall(match.group(3)):
        expression = expression.strip()
        if not expression:
            continue
        bits = expression.count(',') + 1 if expression.startswith('{') else 1
        vector = '[%d:0] ' % (bits - 1) if bits > 1 else ''
        # Escaped names end at white space, so every expression is followed by a space
        if port in outputs:
            port_name = 'cut_in_%s_%s' % (name, port)
            declarations.append('  input %s%s;\n  assign %s = %s ;\n' % (vector, port_name, expression, port_name))
        else:
            port_name = 'cut_out_%s_%s' % (name, port)
            declarations.append('  output %s%s;\n  assign %s = %s ;\n' % (vector, port_name, port_name, expression))
        ports.append(port_name)
    return ''


text = instance.sub(cut, text)
header = re.search(r'module marimba_htll\((.*?)\);', text, re.S)
text = text[:header.end(1)] + ', ' + ', '.join(ports) + text[header.end(1):]
text = text.replace('\nendmodule', '\n' + ''.join(declarations) + 'endmodule', 1)
open(sys.argv[2], 'w').write(text)
