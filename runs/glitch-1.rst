Glitch power of the routed tile
===============================

Run ``glitch-1``: one attempt to measure the tile's glitch power, as the activity of the routed tile of release
1.1 in a simulation with its delays (SDF at TT) against a simulation of the same stimulus without delays, both
read back into OpenSTA at TT. It used ``scripts/glitch_power.sh``, ``scripts/glitch_stimulus.py`` and
``scripts/glitch_names.py`` on the clean build of ceb0dcf. No glitch figure came out of it.

What was run
------------

- The top's bench in Verilator, with a wrapper that traces every signal, ran the workload on the RTL (BENCH PASS)
  and gave tile 0's inputs at each of the 762 clock edges (139 bits a cycle, none unknown).
- OpenSTA wrote the tile's SDF at TT from the final database and its parasitics (51 MB).
- Icarus Verilog 13 compiled a bench that replays those inputs 60 ps after each edge into the routed netlist,
  with the kit's cell models (RVT only in the kit, so run-time copies renamed for LVT and SLVT, and empty
  modules for the tap and filler cells). On a flip-flop and a clock gate alone the models took an SDF's
  IOPATH delays and gave the right values.

What failed
-----------

- The first SDF run reported "Could not find net. Did you run iverilog with '-ginterconnect'?" for the
  INTERCONNECT entries, and "Submodule u_bmu in port path not found!" for every instance whose escaped name
  holds a dot (``u_bmu\.u_metric_gate\.u_icg``), since Icarus reads such a name as a path. The next run
  compiled with ``-ginterconnect`` and gave the netlist, the SDF and the SPEF plain names.
- That run's annotation had read 5.6 MB of the 51 MB SDF after 21 minutes of CPU, so the whole file would take
  about three hours before the first clock edge. It was stopped, and the simulation without delays and both
  power readings were not reached.

So the kit's models can be annotated, but Icarus's SDF reader is too slow for the routed tile here. The power
figures of the project still come from activity without delays, as the sign-off command's do, and leave glitch
power out. Not tried: annotating part of the tile, or IOPATH delays alone without the INTERCONNECT entries.
