import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', '..', 'scripts'))
import sim_netlist

# cut the longest chain in its middle: that flop's SI is tied low
source, target = sys.argv[1:3]
netlist = sim_netlist.Netlist(source)
chains = sim_netlist.trace_chains(netlist)
if not chains:
    sim_netlist.fail('no chain traced')
chain = max(chains, key=lambda k: len(chains[k][0]))
flop = chains[chain][0][len(chains[chain][0]) // 2]
netlist.connect(flop, 'SI', "1'b0")
netlist.write(target)
print(f'chain {chain}: SI of {flop} tied low')
