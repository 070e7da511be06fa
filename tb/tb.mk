# rules of tb
