"""Cottontail-TR reference model."""
