import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', '..', 'scripts'))
import sim_netlist

# the register behind rsp_valid loses its reset: an inverter from QN back to D makes it hold its value,
# so it keeps the unknown it powers up with
source, target = sys.argv[1:3]
netlist = sim_netlist.Netlist(source)
outputs = sim_netlist.output_pins()
drivers, _ = netlist.connectivity(outputs)

flop = None
frontier = ['rsp_valid']
seen = set()
while frontier and flop is None:
    net = frontier.pop(0)
    if net in seen or net not in drivers:
        continue
    seen.add(net)
    name, pin, _ = drivers[net]
    if name == 'assign':
        frontier.append(pin)
        continue
    cell = netlist.instances[name][1]
    if re.match(r'(DFFHQN|SDFH)x\d$', cell.base):
        flop = cell
    elif cell.base in outputs and not re.match(r'(DFF|SDF|DLL|DHL|ICG)', cell.base):
        frontier.extend(nets[0] for input_pin, nets in cell.pins.items() if input_pin not in outputs[cell.base])
if flop is None:
    sim_netlist.fail('no register found behind rsp_valid')

netlist.add_wire('damage_hold')
netlist.add_instance(sim_netlist.Instance('INVx1_ASAP7_75t_R', 'damage_hold_inverter',
                                          {'A': flop.pins['QN'], 'Y': ['damage_hold']}))
netlist.connect(flop.name, 'D', 'damage_hold')
netlist.write(target)
print(f'rsp_valid: {flop.name} holds its own value')
