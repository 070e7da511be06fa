# rules of model
