"""Bit-exact fixed-point and floating-point models of the Capraia-acq engine."""
