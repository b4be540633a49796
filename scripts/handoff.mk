# Hand-off views for the top level
