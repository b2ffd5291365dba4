"""Halesia-BPE independent Python reference models (standard library only).

Modules: gf, aes, rs, snow3g, zuc, crc.
"""
