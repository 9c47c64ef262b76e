# ECO revision B
