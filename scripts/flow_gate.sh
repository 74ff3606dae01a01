#!/usr/bin/env bash
# Flow gate of every level of both speed grades, after the flow; options as for flow_gate.py
exec python3 "$(dirname "$0")/flow_gate.py" "$@"
