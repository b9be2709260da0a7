import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', '..', 'scripts'))
import sim_netlist

# one SI on the wrong net: a flop in the middle of the longest chain takes the data its predecessor takes,
# so the chain loses one flop and one inversion
source, target = sys.argv[1:3]
netlist = sim_netlist.Netlist(source)
chains = sim_netlist.trace_chains(netlist)
if not chains:
    sim_netlist.fail('no chain traced')
chain = max(chains, key=lambda k: len(chains[k][0]))
flops = chains[chain][0]
flop = flops[len(flops) // 2]
previous = flops[len(flops) // 2 - 1]
net = netlist.instances[previous][1].pins['SI'][0]
netlist.connect(flop, 'SI', net)
netlist.write(target)
print(f'chain {chain}: SI of {flop} moved to {net}, beside {previous}')
