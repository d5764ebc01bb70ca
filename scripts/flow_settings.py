import os
import re

FLOW_SETTINGS = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "flow", "flow.mk")


def settings():
    """The flow's defaults from flow.mk, overridden by the environment as make does."""
    values = {}
    text = open(FLOW_SETTINGS).read().replace("\\\n", " ")
    for line in text.splitlines():
        match = re.match(r"^([A-Z_]+)\s*\?=\s*(.*)$", line)
        if match:
            values[match.group(1)] = " ".join(match.group(2).split())
    for name in values:
        if name in os.environ:
            values[name] = os.environ[name]
    return values
