#!/bin/sh
# Pack the routed configuration of one seed into a bitstream
# usage: flow/pack.sh [seed], after flow/pnr.sh with the same seed
set -eu
cd "$(dirname "$0")/.."

seed=${1:-1}
impl=build/impl

ecppack --compress --input $impl/mr_top-seed$seed.config --bit $impl/mr_top-seed$seed.bit
