#!/usr/bin/env python3
"""Write framer_push.toml, one narrow flow per channel of variant A."""
from pathlib import Path

HEADER = '''# Written by framer_push.py. Every channel held while a backlog builds, then released at
# 200 Mb/s with a 16 KB window, so the link is the bottleneck and the framer FIFOs fill as far
# as the ask condition lets them
[test]
sets = ["long"]
variants = ["A"]
traffic_us = 800
sim_limit_us = 6000
time_limit_s = 3600
seed = 47

[channels]
enabled = "all"
rate_mbps = 200
window = 16000

[[event]]
at_us = 0
do = "write"
address = 0x0100
value = 0

[[event]]
at_us = 900
do = "write"
address = 0x0100
value = 0xFFFFFFFF

[checks]
drain_limit_us = 4000
'''

FLOW = '''[[flow]]
id = {flow}
port = {port}
vlan = {vlan}
bonded = false
slot = {slot}
rate_mbps = 59
poisson = false
sizes = [1518]
'''

parts = [HEADER]
for channel in range(32):
    parts.append(FLOW.format(flow=(channel // 4) * 256 + channel % 4, port=channel % 2,
                             vlan=100 + channel, slot=channel % 4))
Path(__file__).with_suffix(".toml").write_text("\n".join(parts))
