# rules of formal
