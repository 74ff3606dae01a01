#!/usr/bin/env bash
# Flow gate of every level in flow/levels, after the flow; options as for flow_gate.py
exec python3 "$(dirname "$0")/flow_gate.py" "$@"
