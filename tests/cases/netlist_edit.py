"""Broken copies of a jute_rsp netlist, the bad cases of the netlist simulations"""
import re
import sys

usage = 'netlist_edit.py scan_cut|reset_cut|output_delay NETLIST OUTPUT [PORT]'
if len(sys.argv) < 4:
    sys.exit(usage)
edit, netlist, output = sys.argv[1:4]
port = sys.argv[4] if len(sys.argv) > 4 else None
text = open(netlist).read()

instance = re.compile(r'^ *(sg13g2_\w+) +(\\\S+ |\S+) *\((.*?)\);', re.M | re.S)
pin = re.compile(r'\.(\w+)\(([^()]*?)\s*\)')
outputs = {'X', 'Y', 'Q', 'Q_N'}


def driver(net):
    for match in instance.finditer(text):
        for name, connected in pin.findall(match.group(3)):
            if name in outputs and connected.strip() == net:
                return match, dict(pin.findall(match.group(3)))
    sys.exit(f'no cell drives {net}')


def replace(match, body):
    return text[:match.start()] + body + text[match.end():]


if edit == 'scan_cut':
    links = [match for match in re.finditer(r'\.SCD\(([^()]*?)\s*\)', text)]
    if not links:
        sys.exit('no scan flops')
    link = links[len(links) // 2]
    text = replace(link, ".SCD(1'b0)")
    print(f'scan input {len(links) // 2} of {len(links)} ({link.group(1).strip()}) tied low')

elif edit == 'reset_cut':
    net = port
    while True:
        match, pins = driver(net)
        if 'RESET_B' in pins:
            break
        if not match.group(1).startswith('sg13g2_buf_'):
            sys.exit(f'{port} is driven by {match.group(1)}, neither a flop nor a buffer')
        net = pins['A'].strip()
    text = replace(match, re.sub(r'\.RESET_B\([^()]*\)', ".RESET_B(1'b1)", match.group(0)))
    print(f'{match.group(2).strip()} drives {port}; its reset is tied off')

elif edit == 'output_delay':
    net = port
    early = 'output_delay_early'
    match, pins = driver(net)
    body = re.sub(r'(\.(?:X|Y|Q)\()' + re.escape(net) + r'\s*\)', r'\g<1>' + early + ')', match.group(0))
    body += f'\n sg13g2_dfrbpq_1 output_delay_flop (.CLK(clk), .D({early}), .RESET_B(rst_n), .Q({net} ));'
    text = replace(match, body)
    text = text.replace('\n wire ', f'\n wire {early};\n wire ', 1)
    print(f'{match.group(2).strip()} drives {port} through one more flop')

else:
    sys.exit(usage)

open(output, 'w').write(text)
