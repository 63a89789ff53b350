"""Karst-DLY reference model"""
