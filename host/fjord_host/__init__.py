"""Host side of the fjord-tpg bridge: register map, packets and a client."""
from .client import Client, StatusError, TransportError
from .packets import PacketError
from .regmap import MapError, RegisterMap, load
