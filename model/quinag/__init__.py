"""Bit-exact reference model of the Quinag-PIC block."""
