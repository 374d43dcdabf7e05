#!/usr/bin/env python3
import re
import sys

netlist = open(sys.argv[1]).read()

# Every flop, clock gate and macro is cut out and its pins become ports named after the
# instance, so two netlists with the same registers compare as combinational logic.
instance = re.compile(r'^\s+(DFF\w+|ICG\w+|fake\w+)\s+(\\\S+|\w+)\s+\((.*?)\n\s+\);\n', re.S | re.M)
pin = re.compile(r'\.(\w+)\(((?:[^()]|\([^()]*\))*)\)', re.S)
outputs = {'QN', 'Q', 'GCLK', 'rd_out'}
ports = []
declarations = []


def cut(match):
    name = re.sub(r'\W', '_', match.group(2).lstrip('\\'))
    connections = match.group(3)

    for port, expression in pin.findall(connections):
        expression = expression.strip()
        if not expression:
            continue

        # A concatenation counts one bit for each of its parts
        if expression.startswith('{'):
            bits = expression.count(',') + 1
        else:
            bits = 1
        if bits > 1:
            vector = '[%d:0] ' % (bits - 1)
        else:
            vector = ''

        # An escaped name ends at white space, so every expression is followed by a space
        if port in outputs:
            port_name = 'cut_in_%s_%s' % (name, port)
            declarations.append('  input %s%s;\n' % (vector, port_name))
            declarations.append('  assign %s = %s ;\n' % (expression, port_name))
        else:
            port_name = 'cut_out_%s_%s' % (name, port)
            declarations.append('  output %s%s;\n' % (vector, port_name))
            declarations.append('  assign %s = %s ;\n' % (port_name, expression))
        ports.append(port_name)

    return ''


# CUT
netlist = instance.sub(cut, netlist)

# NEW PORTS
header = re.search(r'module marimba_htll\((.*?)\);', netlist, re.S)
port_list_end = header.end(1)
netlist = netlist[:port_list_end] + ', ' + ', '.join(ports) + netlist[port_list_end:]
netlist = netlist.replace('\nendmodule', '\n' + ''.join(declarations) + 'endmodule', 1)

open(sys.argv[2], 'w').write(netlist)
