import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', '..', 'scripts'))
import sim_netlist

# an inverter before one SI of the shortest chain: the length holds and the polarity flips
source, target = sys.argv[1:3]
netlist = sim_netlist.Netlist(source)
chains = sim_netlist.trace_chains(netlist)
if not chains:
    sim_netlist.fail('no chain traced')
chain = min(chains, key=lambda k: len(chains[k][0]))
flops = chains[chain][0]
flop = flops[len(flops) // 2]
net = netlist.instances[flop][1].pins['SI'][0]
netlist.add_wire('damage_inverted')
netlist.add_instance(sim_netlist.Instance('INVx1_ASAP7_75t_R', 'damage_inverter', {'A': [net], 'Y': ['damage_inverted']}))
netlist.connect(flop, 'SI', 'damage_inverted')
netlist.write(target)
print(f'chain {chain}: inverter before SI of {flop}')
