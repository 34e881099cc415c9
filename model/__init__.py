"""Reference model of the edge smoother."""
