# rules of flow
