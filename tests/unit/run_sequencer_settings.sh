#!/usr/bin/env bash
# Run the sequencer testbench with the settings inputs moving during each burst
set -u
exec bash "$(dirname "$0")/run_sequencer.sh" +settings_change "$@"
