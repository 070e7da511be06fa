# rules of optics
