import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', '..', 'scripts'))
import sim_netlist

# rst_n gates one link of the longest chain, as a reset reaching a scan flop in shift would: the chain
# shifts while rst_n is high and loses its data once rst_n falls
source, target = sys.argv[1:3]
netlist = sim_netlist.Netlist(source)
chains = sim_netlist.trace_chains(netlist)
if not chains:
    sim_netlist.fail('no chain traced')
chain = max(chains, key=lambda k: len(chains[k][0]))
flops = chains[chain][0]
flop = flops[len(flops) // 2]
net = netlist.instances[flop][1].pins['SI'][0]
netlist.add_wire('damage_reset_gated')
netlist.add_instance(sim_netlist.Instance('AND2x2_ASAP7_75t_R', 'damage_reset_gate',
                                          {'A': [net], 'B': ['rst_n'], 'Y': ['damage_reset_gated']}))
netlist.connect(flop, 'SI', 'damage_reset_gated')
netlist.write(target)
print(f'chain {chain}: SI of {flop} gated by rst_n')
