#!/bin/sh
# Layout picture without a display
set -eu
openroad -no_init -exit flow/image.tcl
klayout -zz -r flow/image.py
