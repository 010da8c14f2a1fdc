Release 1.6 metal-only ECO
==========================

The SLVERR change of release 1.6 was made as a metal-only ECO on release 1.5's routed databases. The
source holds that function from release 1.7 on, so the ECO is no longer built or run here. Its patch,
layout script, design file writer, make include and sign-off configurations are kept in this folder as
they were, each under the path it had in the tree.

They run at commit ``bb1006c`` (release 1.6), where ``make signoff`` rebuilds release 1.5's bases and applies
them. Nothing in this checkout includes or reads them.
